# Elaenia-AOI

Elaenia-AOI is the reference-compare defect classifier of a bare-board inspection processor. It aligns each 32 x 32
tile of a line-scan camera's image with the CAD reference of the board, tracking the board's stretch from tile to tile,
marks extra and missing copper, and reports the marks as blobs on an AXI4-Stream. It is one flat block in IHP SG13G2
with eight SRAMs, closed at 110 MHz and raised to 115 MHz by timing ECO.

![Routed layout](runs/routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports, registers and records in
[doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst) and the
review table in [doc/design_review.rst](doc/design_review.rst). Runs and their records are in [runs/](runs/README.rst).

## Releases

**Release 1.2 (540321a) is the current release**, signed off in both revisions at 39.17 mW (110 MHz) and 40.97 mW
(115 MHz). The picture above is its 110 MHz revision. Its record, and those of releases 1.1 (34cfa25) and 1.0
(627399d), are in runs/release.rst. `make release-1.0`, `make release-1.1` and `make release-1.2` rebuild each from
its release commit in a worktree under `build/` with that commit's own `make signoff`, and compare its databases by
SHA-1 with the lists in `releases/`. `make release-1.2` ran once on 2026-12-26: exit 0, both 1.2 revisions at `SIGNOFF PASS`, and all 14 databases equal to the lists (runs/release.rst).

**Release 2.0 is in work on main and not signed off.** It is a new layout of specification revision 1.2 with the
same function, ports, pins, outline and SRAM placement, built to draw at least 15% less power: 133 register-bank
clock gates in the RTL, a clock tree whose buffers are sized by load, ring SRAM reads only of the banks that a window
needs, and the spare fabric placed by the flow ahead of the tree. The plan and its prediction are in runs/power.rst.
`make signoff` builds release 2.0 only.

## Release 2.0: targets and results so far

Release 2.0 has not reached a routed database yet, so nothing below is signed off. Each figure names its run and the
commit of its sources.

| Target | Specification | Base 2.0 at 110 MHz | Run |
|---|---|---|---|
| Function | specification revision 1.2, locked testbench unchanged | bench 15 of 15 (12 runs, 4 mask runs, 5 runs of the held flag), `bench_tile_cycles=160`; coverage 99.5% lines, 97.7% branches; mutants 26 of 30 (86.7%, bar 85%) and 19 of 20 in control | `signoff run --only lock,design,bench,coverage,mutants` on the RTL of 3f492e2 |
| Register names | every 1.2 name kept, type changes reported once per bank | 6,073 kept, 3,082 flops in 48 banks without their enable, 25 added | `make registers-r12`, 045fe77 |
| Size | about 32,000 cells, ceiling 64,000 | 36,637 logic cells, 6,098 flops, 139 clock gates (133 new) | synthesis of 3f492e2 |
| Power | at most 33.29 mW (110 MHz) and 34.82 mW (115 MHz) on the workload | not measured on a 2.0 database; predicted 25.1 mW (runs/power.rst); the sized tree and the spare fabric alone on release 1.0's placement and netlist gave 31.635 mW against 39.157 mW | trial run on 1aae1b1's flow, `signoff run --only power` |
| Outline, SRAMs, pins | those of 1.2 | die 2485.92 x 1553.58 um, SRAMs at 1.2's places, 46.6% at the floorplan; floorplan and scan check pass | `make check-floorplan` on the 2.0 placement, 517dcd7 |
| Scan shift | every working register on a chain | 8 chains, 6,098 flops | `make check-scan` on the 2.0 placement |
| Four-state reset | control outputs known after reset | pass (10 outputs) | `make check-reset-x` on the 2.0 synthesis |
| Clock insertion, skew | at most 2.7 ns and 0.6 ns | 2.960 ns and 0.540 ns by the platform's placement estimate of the tree, which read 2.667 ns for release 1.0's tree (2.264 ns extracted); not extracted | `make check-clock` on the tree database of 3199ad8's flow |
| Core clock | 110 MHz, slow corner | setup +0.230 ns and hold +0.080 ns after the tree (flow constraints, estimated wires); routed timing not reached | flow log of the tree stage, 3199ad8 |
| Metal-change rehearsal | slack, frozen with base layers, antenna on a scratch copy of each 2.0 database | on a trial database with the trunk ruled: frozen 7 of 7, antenna and routing pass, all 323 ruled nets kept, untouched endpoints within 4.3 ps | `eco/spares/rehearsal.tcl` on the trial database |

Release 1.2's figures are in runs/release.rst, and the table of every run is in runs/README.rst.

## Open

- Release 2.0 is not signed off. Two passes of the base reached global routing, which at the blob channel's west
  mouth keeps an overflow that no number of congestion iterations removed (56 to 80 tracks, about 30 gcells of it
  with no horizontal capacity under the SRAMs' Metal5 straps), and in both the incremental reroute after repair
  ran for more than 20 minutes without a result. With the incremental routes given the stage's settings, a third
  trial reached antenna repair (702 diodes) but not detailed routing. Detailed routing, the closure ECO, the 115 MHz ECO, the rehearsal on 2.0 databases, the views and
  every sign-off check on a 2.0 layout are still to run (runs/power.rst).
- In 2.0 the trunk rule covers the trunk's own 8 nets, where 1.1 ruled 318 clock nets: with the gates' heads and
  splits ruled, the global router could not fit the blob channel's mouth and dropped the rule from some nets
  (`GRT-0273`). The closure ECO gives a trunk net its rule back; that is not yet seen in a run.
- The placement estimate of the 2.0 tree reads 2.960 ns of insertion, over the 2.7 ns limit; the extracted figure of
  release 1.0's tree was 0.40 ns under its estimate, and the 2.0 figure has to be measured.
- Mutants of the gating logic that survive: 4 (the tile place 1 of `def_tx` loaded when no tile ends, whose fields
  are stable until they are read) and 22 (`queue_shift_y` without its reset, a gated bank that always loads before
  it is read). Mutants 17, 18 and 101 survive outside the gating logic. The mutant score is 86.7% against a bar of
  85%.
- A gate stuck open is invisible to the bench where the bank's old hold was redundant: search_array's live and
  difference banks, argmin's levels, pix_rx's band information and write address, ref_rx's write and line counts,
  the six SRAM capture banks, tile_seq's queue entries, band geometry and centre, free-line, compare load and free
  candidates, tracker, and labeler's commit, write and capture banks. The bench cannot change, so these stand.
- Gate enables in tile_seq are 5 to 17 logic levels deep and arrive at 2.1 to 3.7 ns on the unplaced netlist; the
  gating checks of a routed database will tell.
- compare's information queue (195 flops) and the labeler's banks behind `token_ready` stay on their unit gates,
  since their enables are too deep; `tests/units` benches of csr, pix_rx, ref_rx and tile_seq lack the new
  `test_mode` ports and no target runs them.
- The spare fabric of 2.0 uses 1.2's sites, chosen off 1.1's tight paths; on the 2.0 placement 292 sites were taken
  and 408 spares moved by up to 30 um. Their distance to every register is measured on the 2.0 database only in the
  release run.
- From earlier releases: 1.1 fault entries run only at a release; two mask-table mutants cannot be seen at the ports;
  the cause of RSZ-0074 in a 1.1 trial is not found; the mask table's depth rests on an argument; review findings F1
  to F7; the band budget has 3.3% of margin.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. It also
needs OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout, and Python 3 with pytest (installed by `.ci/run`).

## Test

    make test

runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` on `signoff/elaenia_aoi.toml` (the
twelve runs, the four mask runs and the five runs of the output held flag), the flow through placement (which stops on
an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run
--early` on the placed database, the floorplan and scan check with its bad-input tests, the scan shift simulation
through all eight chains, and the four-state reset simulation. CI runs the same command (`.ci/run`).

    make power-activity-r12 power-activity

count each bank's enable, change and clock shares and each SRAM port's accesses on the workload run, for release 1.2's
RTL (from commit b978e63) and for the sources as they stand. `make registers-r12` compares the register names of 1.2's
synthesis with the current one.

    make signoff

builds release 2.0 from a clean checkout: placement, the tree with the spare fabric, routing and GDS, the closure ECO
and its full sign-off, the 115 MHz ECO rounds and their sign-off, the project's own scripts on both revisions (scan
shift with the spare flops listed, four-state reset, clock tree, distance to the spare flops, the trunk's rule), the
register comparison with 1.2, the metal-change rehearsal on scratch copies of both databases (`make rehearsal`), the
views of both revisions held to 1.2's pins and abstract, and power by group. It fails unless both revisions end in
`SIGNOFF PASS` and both rehearsals pass their checks.
