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

The **base at 110 MHz is signed off**: its full `signoff run` ended in `SIGNOFF PASS elaenia_aoi: 30 passed` on the
closure database of commit 331f150, and the project's own scripts passed on it (runs/closure.rst). That run restarted
from the routed base of the clean-checkout `make signoff` run of commit 77d13a4, whose stages are unchanged since;
the one `make signoff` from a clean checkout of 331f150 has not run to its end. The 115 MHz revision is **not signed
off** (below). Figures are from the 331f150 run unless the run column names another.

| Target | Specification | Measured, base at 110 MHz | Run |
|---|---|---|---|
| Throughput | at most 160 clk cycles per tile | 160 (`FIGURE tile_cycles`, workload run) | 331f150 sign-off |
| Size | about 32,000 cells, ceiling 64,000 | 42,817 logic cells synthesized; 895,590 um2 placed | 331f150 sign-off |
| Core clock | 110 MHz (9.091 ns), slow corner, 5% OCV, extracted | setup +0.0002 ns (labeler), hold +0.006 ns (slow), +0.048 ns (fast) | 331f150 sign-off |
| Scan shift | 25 MHz | passes, hold +0.067 ns (fast) | 331f150 sign-off |
| Base at 8.696 ns | recorded for the ECO | WNS -0.395 ns, TNS -4.343 ns, 61 endpoints, 412 cells on failing paths | 331f150, `make eco115-timing` |
| 115 MHz ECO | 8.696 ns, at most 4% of instances | round 1: setup -0.210 ns at 20 endpoints, hold +0.066 ns (shift, fast); round 2: setup -1.062 ns at 19 endpoints (a chain of 29 rebuffer cells); 0.51% and 0.87% of instances; **open** | 331f150 ECO rounds, sign-off (runs/eco.rst) |
| Clock insertion, skew | at most 2.7 ns, 0.6 ns, slow, SRAM pins included | 2.306 ns, 0.565 ns | 331f150, `make check-clock` on sign-off's slow extraction |
| Clock-pin slew | at most 150 ps at typical | 80.5 ps | 331f150 sign-off |
| Electrical | Liberty's slew, capacitance, fanout 8 | all pass; worst SRAM read-data pin 61.97 fF of 64 | 331f150 sign-off |
| Outline | 1.6:1, die 2485.92 x 1553.58 um | 1.600:1, 3,862,076 um2 | 331f150 sign-off (goals) |
| Static IR drop | at most 2% per rail, fed at the TopMetal2 crossings | 0.058% (0.70 mV) VDD, 0.044% VSS, 410 feed points a net | 331f150 sign-off |
| Power | workload at 110 MHz | 39.03 mW | 331f150 sign-off |
| DRC, LVS | kit decks, no waiver | DRC 0, LVS clean | 331f150 sign-off |
| Equivalence, rtl | netlist equal to the synthesized one and to the RTL | both pass | 331f150 sign-off |
| Testbench | twelve runs pass | 12 of 12 on RTL and on both netlists | 331f150 sign-off |
| Coverage | 90% lines and branches | 99.3% lines, 97.7% branches | 331f150 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | 331f150 sign-off |

## What is closed and what is open

Closed: the specification, the reference model and its cases, the whole RTL at full size (frozen), the self-checking
testbench, coverage and mutants, constraints for modes func and shift, and the flow from RTL to GDS with the closure
ECO. The base at 110 MHz passes every sign-off check (SIGNOFF PASS, 30 checks) and the project's own scripts: scan
shift through all eight chains, the four-state reset simulation, the clock tree's insertion and skew, and the
floorplan and scan targets, each of them seen to fail on a bad input. The three classes that the 77d13a4 run left
(setup at the ring's window cut, SRAM read-data capacitance, clock-pin slew) were closed at their causes in the
closure ECO: it reads sign-off's extraction of the routed base, moves leaf clock buffers to registers that stand
across a bank from them, and buffers SRAM outputs at the pin (runs/closure.rst). The rtl check's lost registers came
from pin swaps in timing repair, which the flow no longer makes. `signoff/pending` is empty.

Open:
- The one `make signoff` from a clean checkout of the final commit has not run to its end; the base's sign-off above
  restarted from the routed base of the 77d13a4 clean-checkout run.
- The base's margins are thin: setup 0.2 ps, hold 6 ps at slow, skew 35 ps under its limit.
- The 115 MHz revision is not signed off. On the new base its round 1 misses setup by 0.210 ns at 20 labeler
  endpoints, and round 2 made it worse (-1.062 ns), because repair strung 29 buffers in a row on one path; round 1 is
  the best database. The miss stands in `signoff/pending`, with its plan in runs/eco.rst.
- The hand-off views were not rebuilt from this run's databases; those of the 77d13a4 run exist (doc/integration.rst).
- No `--release` run and no release 1.0.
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
runs end in SIGNOFF PASS. It took 2 hours 1 minute on 8 cores at commit 77d13a4, with one ECO round.
