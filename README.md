# Elaenia-AOI

Elaenia-AOI is the reference-compare defect classifier of a bare-board inspection processor. It aligns each 32 x 32
tile of a line-scan camera's image with the CAD reference of the board, tracking the board's stretch from tile to tile,
marks extra and missing copper, and reports the marks as blobs on an AXI4-Stream. It is one flat block in IHP SG13G2
with eight SRAMs, to be closed at 110 MHz and raised to 115 MHz by timing ECO.

![Placed layout](runs/placed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports, registers and records in
[doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst) and the
review table in [doc/design_review.rst](doc/design_review.rst). Runs and their records are in [runs/](runs/README.rst).

## Targets and results

Figures come from the commits named in the run column. The design is **not signed off**: it has not been routed, and no
full `signoff run` has been made yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 160 clk cycles per tile | 160 (`FIGURE tile_cycles`, workload run) | `make function`, 0b7cf5a |
| Size | about 32,000 cells, ceiling 64,000 | 42,821 cells without buffers and ties (ORFS synthesis) | runs/placement.rst, 0b7cf5a |
| Search range | 2 to 4 | 2, nearest 32,000 cells | runs/search_range.rst |
| Core clock | 110 MHz (9.091 ns) at slow with OCV | placed WNS -0.047 ns, TNS -0.134 ns (ideal clock); not routed, **open** | runs/placement.rst, 0b7cf5a |
| 115 MHz ECO | 8.696 ns | not started | |
| Clock insertion, skew | at most 2.7 ns, 0.6 ns | 3.16 ns, 0.79 ns on the first tree, **open** | runs/clock_tree.rst, 24b9bd4 |
| Outline | 1.6:1 at 48% | 1.600:1 at 48.5% | `make check-floorplan`, 0b7cf5a |
| Static IR drop | at most 2% per rail | not run | |
| Testbench | twelve runs pass | 12 of 12 on RTL | `make function` |
| Coverage | 90% lines and branches | 99.3% lines, 97.7% branches | `make function` |
| Mutants | 85% of 30, 70% of 20 in control | 27 to 28 of 30, 18 to 19 of 20 over the last runs | `make function`, 0b7cf5a |

## What is closed and what is open

Closed: the specification, the reference model and its cases, the whole RTL at full size, the self-checking testbench
with all twelve runs passing on RTL, coverage and mutants, the review findings R1 to R9 and R11 to R14 and the second
review's cases C1 to C6 (each with a passing run), constraints for modes func and shift, and the flow through detailed
placement with the floorplan, pins, power grid and scan chains that the plan asks for, with placed setup within
0.05 ns of the period.

Open:
- Placed setup is within the goal (WNS -0.047 ns at 0b7cf5a), but the design has not been taken past placement on
  this RTL. A first clock tree and global route were run on an older placement (runs/clock_tree.rst).
- On that older placement global routing did not converge in the blob channel. The new placement shows no overflow
  in its global-route estimate, but routing, GDS, IR drop, gate-level simulation and the full `signoff run` have not
  been done. The first clock tree measured 3.16 ns of insertion and 0.79 ns of skew against
  2.7 and 0.6 ns. signoff/pending lists these misses.
- Three mutants survive in every draw: two in SRAM wrapper pins that are not observable in function mode, and one in
  ``tile_seq`` that no reachable case exercises (tb/README.rst lists the reasons).
- The band budget has 3.3% of margin for sustained worst-case tiles, less than the plan's 8%.
- The block is one flat level, so flat timing across a hierarchy does not apply.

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
