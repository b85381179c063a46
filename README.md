# Elaenia-AOI

Elaenia-AOI is the reference-compare defect classifier of a bare-board inspection processor. It aligns each 32 x 32
tile of a line-scan camera's image with the CAD reference of the board, tracking the board's stretch from tile to tile,
marks extra and missing copper, and reports the marks as blobs on an AXI4-Stream. It is one flat block in IHP SG13G2
with eight SRAMs, to be closed at 110 MHz and raised to 115 MHz by timing ECO.

![Routed layout](runs/routed.png)

**Release 1.0 is commit 627399d** (runs/release.rst): both revisions signed off from one `make signoff` of a clean
checkout, and both sign-off configurations passed again with `--release`.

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

Both revisions are **signed off**, each by `SIGNOFF PASS` in one `make signoff` run from a clean checkout of commit
627399d (runs/release.rst): `SIGNOFF PASS elaenia_aoi: 30 passed` for the base at 110 MHz and `SIGNOFF PASS
elaenia_aoi_eco: 31 passed` for the 115 MHz revision, with the project's own scripts passing on the base; the
`--release` runs of both configurations passed too. Figures are from that run.

| Target | Specification | Base at 110 MHz | 115 MHz revision | Run |
|---|---|---|---|---|
| Throughput | at most 160 clk cycles per tile | 160 (`FIGURE tile_cycles`, workload run) | 160 | 627399d sign-off |
| Size | about 32,000 cells, ceiling 64,000 | 42,817 logic cells synthesized; 895,590 um2 placed | 901,414 um2 placed | 627399d sign-off |
| Core clock | 110 MHz (9.091 ns) and 115 MHz (8.696 ns), slow corner, 5% OCV, extracted | setup +0.0002 ns, hold +0.006 ns (slow), +0.048 ns (fast) | setup +0.015 ns, hold +0.066 ns (fast, shift) | 627399d sign-off |
| Scan shift | 25 MHz | passes | passes | 627399d sign-off |
| ECO change budget | at most 4% of the base's instances | - | 1.13% (300 added, 222 resized, 123 moved, 0 removed; 1,275 nets routed again) | 627399d sign-off (frozen, goals) |
| Frozen parts | RTL, floorplan, pins, pin order, SRAMs, clock tree | - | 6 of 6 unchanged; rtl and equiv pass | 627399d sign-off |
| Clock insertion, skew | at most 2.7 ns, 0.6 ns, slow, SRAM pins included | 2.306 ns, 0.565 ns | same tree (frozen) | 627399d, `make check-clock` on sign-off's slow extraction |
| Clock-pin slew | at most 150 ps at typical | 80.5 ps | 87.0 ps | 627399d sign-off |
| Electrical | Liberty's slew, capacitance, fanout 8 | all pass; worst SRAM read-data pin 61.97 fF of 64 | all pass; 61.96 fF | 627399d sign-off |
| Outline | 1.6:1, die 2485.92 x 1553.58 um | 1.600:1, 3,862,076 um2 | unchanged | 627399d sign-off (goals) |
| Static IR drop | at most 2% per rail, fed at the TopMetal2 crossings | 0.058% VDD, 0.044% VSS | 0.061% VDD, 0.047% VSS | 627399d sign-off |
| Power | workload at the revision's clock | 39.03 mW | 40.81 mW | 627399d sign-off |
| DRC, LVS | kit decks, no waiver | DRC 0, LVS clean | DRC 0, LVS clean | 627399d sign-off |
| Equivalence, rtl | netlist equal to the synthesized one and to the RTL | both pass | both pass | 627399d sign-off |
| Testbench | twelve runs pass | 12 of 12 on RTL and on both netlists | the same | 627399d sign-off |
| Coverage | 90% lines and branches | 99.3% lines, 97.7% branches | the same | 627399d sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | the same | 627399d sign-off |

## What is closed and what is open

Closed: the specification, the reference model and its cases, the whole RTL at full size (frozen), the self-checking
testbench, coverage and mutants, constraints for modes func and shift, the flow from RTL to GDS with the closure ECO,
and the 115 MHz timing ECO in two rounds. Both revisions pass every sign-off check in one `make signoff` run from a
clean checkout, and the project's own scripts pass on the base: scan shift through all eight chains, the four-state
reset simulation, the clock tree's insertion and skew, and the floorplan and scan targets, each of them seen to fail
on a bad input. The closure ECO reads sign-off's extraction of the routed base, moves leaf clock buffers to registers
that stand across a bank from them, and buffers SRAM outputs at the pin (runs/closure.rst). The 115 MHz round 2
removes the chains of rebuffer cells that its repair builds (runs/eco.rst). The hand-off views of both revisions
(GDS, LEF, netlist, Liberty and SPEF at three corners, standalone SDC of both modes, one pin order for both) were
built in the same run (doc/integration.rst). `signoff/pending` is empty.

Open:
- The margins are thin: the base's setup 0.2 ps and hold 6 ps at slow, skew 35 ps under its limit; the 115 MHz
  revision's setup 15 ps. They repeat exactly at the pinned thread count, but any change upstream must be judged
  again at sign-off.
- The floorplan revision of review findings F1 to F7 (a mouth between the odd ring banks, fenced channels) did not
  route in three shapes and was withdrawn; the findings stay open, and the base closed on the first floorplan.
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
115 MHz ECO's two rounds (`make eco115`, round 2 on sign-off's extraction of round 1), the sign-off of each round
(`make signoff-eco115_r1`, `make signoff-eco115`), the base's timing at 8.696 ns (`make eco115-timing`) and the
hand-off views of both revisions (`make views`). It fails at the end unless the base's and the last round's sign-off
runs end in SIGNOFF PASS. It took 2 hours 41 minutes on 15 cores at commit 627399d (runs/release.rst).
