# Elaenia-AOI

Elaenia-AOI is the reference-compare defect classifier of a bare-board inspection processor. It aligns each 32 x 32
tile of a line-scan camera's image with the CAD reference of the board, tracking the board's stretch from tile to tile,
marks extra and missing copper, and reports the marks as blobs on an AXI4-Stream. It is one flat block in IHP SG13G2
with eight SRAMs, to be closed at 110 MHz and raised to 115 MHz by timing ECO.

![Routed layout](runs/routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports, registers and records in
[doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst) and the
review table in [doc/design_review.rst](doc/design_review.rst). Runs and their records are in [runs/](runs/README.rst),
the first full pass in [runs/routing.rst](runs/routing.rst).

## RTL freeze

The RTL is frozen at commit 0b7cf5a. A later RTL change must name, in its commit, the report, review finding or
failing test that calls for it. The frozen RTL synthesizes to 42,817 logic cells (91,163 with buffers and ties),
629,448 um2 of cell area, 6,054 flops and 8 SRAMs, and the outline is fixed at a core of 2465.76 x 1530.90 um and a die
of 2485.92 x 1553.58 um (1.600:1, 48.4% at the floorplan).

## Targets and results

The design is **not signed off**. The last full `signoff run` (commit 2d5705f, on the closure database of
`make eco`) ends in SIGNOFF OPEN: 25 checks pass, and the four that fail (slack, electrical, clocks, rtl) stand in
`signoff/pending` with their figures. Figures below are from that run unless the run column names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 160 clk cycles per tile | 160 (`FIGURE tile_cycles`, workload run) | full sign-off |
| Size | about 32,000 cells, ceiling 64,000 | 42,817 logic cells synthesized; 56,842 placed cells, 893,098 um2 | full sign-off |
| Core clock | 110 MHz (9.091 ns), slow corner, 5% OCV, extracted | setup -0.023 ns at 2 endpoints, hold +0.057 ns (fast); **open** | full sign-off |
| Scan shift | 25 MHz | setup +12.62 ns, hold +0.057 ns | full sign-off |
| 115 MHz ECO | 8.696 ns | not started | |
| Clock insertion, skew | at most 2.7 ns, 0.6 ns, slow, SRAM pins included | 2.289 ns, 0.542 ns | `make check-clock`, sign-off's slow extraction |
| Clock-pin slew | at most 150 ps at typical | 255 ps at 4 blob-table registers; **open** | full sign-off |
| Electrical | Liberty's slew, capacitance, fanout 8 | 4 SRAM read-data pins over their 64 fF; **open** | full sign-off |
| Outline | 1.6:1 at 48% | 1.600:1 at 48.4% | `make check-floorplan` |
| Static IR drop | at most 2% per rail, fed at the TopMetal2 crossings | 0.058% (0.69 mV) on each rail, 410 feed points a net | full sign-off |
| Power | workload at 110 MHz | 39.2 mW (15.3 mW clock tree, 11.0 mW SRAMs) | full sign-off |
| DRC, LVS | kit decks, no waiver | DRC 0, LVS clean | full sign-off |
| Testbench | twelve runs pass | 12 of 12 on RTL, and on both netlists from four starts each | full sign-off |
| Coverage | 90% lines and branches | 99.3% lines, 97.7% branches | full sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | full sign-off |

## What is closed and what is open

Closed: the specification, the reference model and its cases, the whole RTL at full size (frozen), the self-checking
testbench, coverage and mutants, constraints for modes func and shift, and the flow from RTL to GDS (`make signoff`),
with the floorplan, pins, power grid and 8 scan chains of the plan, the planned clock trunk from the southwest corner
to the ring, blob and live channels, global routing without overflow, detailed routing without violations, and a
closure ECO on the routed database. In the last full sign-off every check passes but the four listed below. The
project's own scripts pass: scan shift through all eight chains, the four-state reset simulation, the clock
tree's insertion and skew, and the floorplan and scan targets, each of them seen to fail on a bad input.

Open (each with its figure in `signoff/pending`):
- Setup misses by 0.023 ns at 2 endpoints in the labeler (``commit_end`` to ``blob_write_data``), after the ECO
  buffered the long nets of the ring's window cut.
- Four SRAM read-data pins (``B_DOUT`` of the blob and ring banks) drive more than their 64 fF, because their
  capture registers were placed away from the pins.
- Clock-pin slew reaches 255 ps at typical at four blob-table read registers on a leaf net that crosses a blob bank.
- The rtl check finds no partner for 57 registers of the RTL in the closure netlist, and then reports 215 next
  states and one output as different. The cause is not found yet: buffering the long nets by their loads instead of
  their driver changed nothing. The equivalence check proves the final netlist equal to the synthesized one, and
  rtl passed on the routed base.
- The ECO itself needed four tries (runs/routing.rst); the ring window cut and the blob read registers need a
  placement fix at their source rather than more ECO rounds.
- Five mutants survive in the last draw, two of them new and argued from the RTL only (tb/README.rst); 102 could be
  caught by a throughput run that has not been written.
- The base's slack at 8.696 ns, which the review asks to record for the 115 MHz ECO, has not been measured.
- The band budget has 3.3% of margin for sustained worst-case tiles, less than the plan's 8%.
- The block is one flat level, so flat timing across a hierarchy does not apply, and no such script exists.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off.
It also needs OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout, and Python 3.11 with pytest (installed by `.ci/run`).

## Test

    make test

runs the model's tests, `signoff run signoff/elaenia_aoi.toml --only lock,design,bench,coverage,mutants`, the flow
through placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database, the floorplan and scan check with its bad-input
test, the scan shift simulation through all eight chains and the four-state reset simulation. CI runs the same command
(`.ci/run`). `python3 tb/run_bench.py` runs the testbench alone, and `make checks-selftest` shows the project's own
checks failing on bad inputs.

    make signoff

rebuilds everything from a clean checkout: placement, the clock tree, routing, fill and GDS (`make backend`), the
closure ECO (`make eco`), the full `signoff run` and the project's own scripts on the closure database. It takes
about two hours on 8 cores.
