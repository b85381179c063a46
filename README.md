# Elaenia-AOI

Elaenia-AOI is the reference-compare defect classifier of a bare-board inspection processor. It aligns each 32 x 32
tile of a line-scan camera's image with the CAD reference of the board, tracking the board's stretch from tile to tile,
marks extra and missing copper, and reports the marks as blobs on an AXI4-Stream. It is one flat block in IHP SG13G2
with eight SRAMs, to be closed at 110 MHz and raised to 115 MHz by timing ECO.

![Routed layout](runs/routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports, registers and records in
[doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst) and the
review table in [doc/design_review.rst](doc/design_review.rst). Runs and their records are in [runs/](runs/README.rst),
the first full pass in [runs/routing.rst](runs/routing.rst), the closure and the `make signoff` run in
[runs/closure.rst](runs/closure.rst) and the 115 MHz ECO in [runs/eco.rst](runs/eco.rst).

## RTL freeze

The RTL is frozen at commit 0b7cf5a. A later RTL change must name, in its commit, the report, review finding or
failing test that calls for it. The frozen RTL synthesizes to 42,817 logic cells (91,163 with buffers and ties),
629,448 um2 of cell area, 6,054 flops and 8 SRAMs, and the outline is fixed at a core of 2465.76 x 1530.90 um and a die
of 2485.92 x 1553.58 um (1.600:1, 48.4% at the floorplan).

## Targets and results

The design is **not signed off**. `make signoff` ran as one command from a clean checkout of commit 77d13a4 in 2 hours
1 minute (runs/closure.rst). The base's full `signoff run` on its closure database ended in SIGNOFF FAIL: 25 checks
pass, and slack, electrical and clocks fail with the figures below, which now stand in `signoff/pending` (the fourth
failure, record, only lacked the new outline figure, recorded since). The project's own scripts passed in that run.
Figures are from that run unless the run column names another.

| Target | Specification | Measured, base at 110 MHz | Run |
|---|---|---|---|
| Throughput | at most 160 clk cycles per tile | 160 (`FIGURE tile_cycles`, workload run) | 77d13a4 sign-off |
| Size | about 32,000 cells, ceiling 64,000 | 42,817 logic cells synthesized; 56,838 placed cells, 892,737 um2 | 77d13a4 sign-off |
| Core clock | 110 MHz (9.091 ns), slow corner, 5% OCV, extracted | setup -0.092 ns at 1 endpoint (ring window cut), hold +0.041 ns (fast); **open** | 77d13a4 sign-off |
| Scan shift | 25 MHz | passes, hold +0.041 ns (fast) | 77d13a4 sign-off |
| Base at 8.696 ns | recorded for the ECO | WNS -0.487 ns, TNS -10.63 ns, 162 endpoints, 896 cells on failing paths | 77d13a4, `make eco115-timing` |
| 115 MHz ECO | 8.696 ns, at most 4% of instances | round 1: setup -0.148 ns at 17 endpoints, hold +0.064 ns, 0.44% of instances, frozen parts kept, rtl and equiv pass, 41.0 mW; **open** | 77d13a4 ECO sign-off (runs/eco.rst) |
| Clock insertion, skew | at most 2.7 ns, 0.6 ns, slow, SRAM pins included | 2.262 ns, 0.521 ns | 77d13a4, `make check-clock` on sign-off's slow extraction |
| Clock-pin slew | at most 150 ps at typical | 228 ps at 4 registers; **open** | 77d13a4 sign-off |
| Electrical | Liberty's slew, capacitance, fanout 8 | 3 SRAM read-data pins over their 64 fF (worst 76.8 fF); **open** | 77d13a4 sign-off |
| Outline | 1.6:1, die 2485.92 x 1553.58 um | 1.600:1, 3,862,076 um2 | 77d13a4 sign-off (goals) |
| Static IR drop | at most 2% per rail, fed at the TopMetal2 crossings | 0.057% (0.69 mV) on each rail, 410 feed points a net | 77d13a4 sign-off |
| Power | workload at 110 MHz | 39.2 mW (15.2 mW clock tree, 11.0 mW SRAMs) | 77d13a4 sign-off |
| DRC, LVS | kit decks, no waiver | DRC 0, LVS clean | 77d13a4 sign-off |
| Equivalence, rtl | netlist equal to the synthesized one and to the RTL | both pass | 77d13a4 sign-off |
| Testbench | twelve runs pass | 12 of 12 on RTL, and on both netlists from four starts each | 77d13a4 sign-off |
| Coverage | 90% lines and branches | 99.3% lines, 97.7% branches | 77d13a4 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | 77d13a4 sign-off |

## What is closed and what is open

Closed: the specification, the reference model and its cases, the whole RTL at full size (frozen), the self-checking
testbench, coverage and mutants, constraints for modes func and shift, and the flow from RTL to GDS with the closure
ECO, run as one `make signoff` from a clean checkout. In its sign-off DRC, LVS, routing, antennas, IR drop, power,
gate-level simulation, equivalence, the rtl check, crossings and the function checks pass, and so do the project's own
scripts: scan shift through all eight chains, the four-state reset simulation, the clock tree's insertion and skew, and
the floorplan and scan targets, each of them seen to fail on a bad input. The rtl check's 57 lost registers came from
pin swaps in timing repair, which the flow no longer makes. Mutant 102 is caught by the throughput run.

Open (each base figure also in `signoff/pending`):
- Setup misses by 0.092 ns at one endpoint of the ring's window cut, whose logic stands across the odd ring banks from
  its register.
- Three blob-table read-data pins drive more than their 64 fF (worst 76.8 fF), because their registers stand across a
  blob bank from the pins.
- Clock-pin slew reaches 228 ps at typical at four registers on leaf nets that cross a bank row.
- The floorplan revision against these three (a mouth between the odd ring banks, fenced channels, read-data registers
  fixed at their pins) was tried in three shapes and did not route: the placer cannot hold fences beside the macros,
  channels closed at one end left 39,493 overflows, and with both ends open 2,000 to 2,500 overflows stayed in the
  ring channel beside the mouth (runs/closure.rst). Its review findings F1 to F7 stay open with it.
- The 115 MHz revision's round 1 misses setup by 0.148 ns at 17 labeler endpoints, and carries the base's capacitance
  and clock-slew misses; its sign-off in the run also failed power and IR drop because the workload ran at the base's
  period, fixed since in its configuration and passing on the same database (runs/eco.rst). A second round stopped in
  repair (RSZ-0074), cause not yet found.
- The hand-off views of both revisions were built in the run (`make views`, pin orders equal), but no release was made.
- Mutants 15, 16, 23 and 94 survive, each with its reason in tb/README.rst.
- The band budget has 3.3% of margin for sustained worst-case tiles, less than the plan's 8% (specification, Throughput budget).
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
closure ECO (`make eco`), the full `signoff run` and the project's own scripts on the closure database, then the
115 MHz ECO round (`make eco115`), its sign-off (`make signoff-eco115`), the base's timing at 8.696 ns
(`make eco115-timing`) and the hand-off views of both revisions (`make views`). It fails at the end unless both
sign-off runs end in SIGNOFF PASS. It took 2 hours 1 minute on 8 cores at commit 77d13a4.
