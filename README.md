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

Release 2.0 has a routed and closed base at 110 MHz, signed off in a staged run, but no clean `make signoff`, no
release run and no 115 MHz revision yet, so release 2.0 is not signed off. Each figure names its run and the
commit of its sources.

| Target | Specification | Base 2.0 at 110 MHz | Run |
|---|---|---|---|
| Function | specification revision 1.2, locked testbench unchanged | bench 15 of 15 (12 runs, 4 mask runs, 5 runs of the held flag), `bench_tile_cycles=160`; coverage 99.5% lines, 97.7% branches; mutants 26 of 30 (86.7%, bar 85%) and 19 of 20 in control | `signoff run --only lock,design,bench,coverage,mutants` on the RTL of 3f492e2 |
| Register names | every 1.2 name kept, type changes reported once per bank | 6,073 kept, 3,082 flops in 48 banks without their enable, 25 added | `make registers-r12`, 1ed5c60 |
| Size | about 32,000 cells, ceiling 64,000 | 36,637 logic cells, 6,098 flops, 139 clock gates (133 new) | synthesis of 3f492e2 |
| Power | at most 33.29 mW (110 MHz) and 34.82 mW (115 MHz) on the workload | **19.376 mW** on the closure database (routed base 19.337 mW), against 39.17 mW for release 1.2; 115 MHz not built | `signoff run --only slack,electrical,clocks,power` on the closure database of 1ed5c60's flow |
| Core clock | 110 MHz, slow corner | setup +0.049 ns, hold +0.088 ns at sign-off after seven closure rounds, with useful skew on the labeler's write branch and seven slot leaves | same run |
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS elaenia_aoi: 30 passed` on the closure database, a staged run and not the release run (runs/release.rst) | `signoff run signoff/elaenia_aoi.toml --record` on the closure database of 1ed5c60's flow |
| Clock insertion, skew | at most 2.7 ns and 0.6 ns | **fail**: 3.183 ns and 1.284 ns (mean 2.120 ns); blob_table's capture branch reaches 3.03 ns and the write branch, with its skew cells, 3.18 ns | `make check-clock` on the closure database, extracted |
| Spare flops | every register within 450 um of one | **fail**: 8 registers up to 465.8 um away (1.2: 438.9 um) | `make check-spare-distance` on the closure database |
| Scan shift, reset, trunk rule | every working register on a chain; outputs known after reset; trunk ruled | 8 chains, 6,098 flops and 32 spare flops off the chains; reset pass (10 outputs); 8 trunk nets with their rule | `make check-scan check-reset-x check-trunk-rule`, closure database |
| Outline, SRAMs, pins | those of 1.2 | die 2485.92 x 1553.58 um, SRAMs at 1.2's places, 47.0% at the floorplan; floorplan check passes | `make check-floorplan`, 1ed5c60 |
| Views against 1.2 | pin order equal, LEF abstract equal but for antenna figures | pin order equal; abstract **differs**: its obstruction on each layer ends at x = 2483.665 um where 1.2's ends at 2484.145 um (inside 1.2's), all else equal | `make views-release-1.2 REVISION_VARIANTS=closure`, 2428514 |
| 115 MHz revision | setup at 8.6957 ns after an ECO of at most 4% of cells | not built; the closure database reads -0.346 ns at 115 MHz with 201 endpoints short, and a first round (`make eco115_r1`) stopped in setup repair with `GRT-0703` at -0.172 ns by its own estimate | `make eco115-timing` on the closure database, 21efcba |
| Metal-change rehearsal | slack, frozen with base layers, antenna on a scratch copy of each 2.0 database | base: slack (+0.0488/+0.0882 ns, as before the change), frozen 7 of 7, antenna and routing pass; 9 spare cells, 28 changed nets routed in one run, the 8 ruled nets kept; 115 MHz not built | `make rehearsal_base signoff-rehearsal_base` on the closure database, 76e3280 |

The layout of the 2.0 closure database from 1ed5c60's flow is in [runs/routed_2.0.png](runs/routed_2.0.png). Release
1.2's figures are in runs/release.rst, and the table of every run is in runs/README.rst.

## Open

- Release 2.0 is not signed off: the 115 MHz ECO rounds (the first round stops in setup repair with `GRT-0703`,
  also with sizing alone), the 115 MHz rehearsal and views, and one clean `make signoff` with both `--release` runs
  are still to run. The base and its closure were built in staged runs: the closure rounds were added one at a time,
  each from a copy of the round before and with the ECO script as it then stood, so a clean run of the committed
  flow has not yet built them in one go.
- The clock tree misses the specification's insertion and skew (3.183 ns and 1.284 ns against 2.7 and 0.6).
  blob_table's capture gate stands north of blob bank A with its registers in the channel, and its branch is the
  latest even without skew (3.03 ns); the closure ECO's delay cells on the labeler's write branch, which close
  setup there, take it to 3.18 ns. The tree itself needs rework (the capture gate's branch from an earlier buffer,
  and the labeler's deepest path) before the skew cells can go.
- Spare flops: 8 registers lie up to 465.8 um from a spare flop, over the 450 um limit; the spare sites are 1.2's.
- The abstract writer sets the obstruction from the layout's extent, so 2.0's ends 0.48 um short of 1.2's on the
  east side and the abstract comparison with 1.2 fails, though the obstruction lies inside 1.2's.
- Gates' enables and placement: many nets run round an SRAM (215 nets detour in the tree database, 116 in 1.0's),
  since the placer does not see the SRAMs as routing obstacles. The global route holds no reserve on Metal3.
- The ring's `window_known` marks window bits 39:36 known while 2.0 reads only the banks that the first 36 bits
  need, so those bits are stale; no unit reads them, and the unit benches of ref_ring and tile_seq fail on them
  (`make units`: 10 of 12 pass). Those two checks stay in as listed misses.
- Mutants of the gating logic that survive: 4 (the tile place 1 of `def_tx` loaded when no tile ends, whose fields
  are stable until they are read) and 22 (`queue_shift_y` without its reset, a gated bank that always loads before
  it is read). Mutants 17, 18 and 101 survive outside the gating logic. The mutant score is 86.7% against a bar of
  85%.
- A gate stuck open is invisible to the bench where the bank's old hold was redundant: search_array's live and
  difference banks, argmin's levels, pix_rx's band information and write address, ref_rx's write and line counts,
  the six SRAM capture banks, tile_seq's queue entries, band geometry and centre, free-line, compare load and free
  candidates, tracker, and labeler's commit, write and capture banks. The bench cannot change, so these stand.
- compare's information queue (195 flops) and the labeler's banks behind `token_ready` stay on their unit gates,
  since their enables are too deep.
- In 2.0 the trunk rule covers the trunk's own 8 nets, where 1.1 ruled 318 clock nets.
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

    make units units-selftest

build and run the unit testbenches under `tests/units` in Verilator, one verdict a bench, and show that the runner
fails on a broken unit. It is not part of `make test`, since the ref_ring and tile_seq benches fail (see Open).

    make power-activity-r12 power-activity

count each bank's enable, change and clock shares and each SRAM port's accesses on the workload run, for release 1.2's
RTL (from commit b978e63) and for the sources as they stand. `make registers-r12` compares the register names of 1.2's
synthesis with the current one.

    make signoff

builds release 2.0 from a clean checkout: placement, the tree with the spare fabric, routing and GDS, the closure ECO
(seven rounds, each from sign-off's extraction of the one before) and its full sign-off, the 115 MHz ECO rounds and their sign-off, the project's own scripts on both revisions (scan
shift with the spare flops listed, four-state reset, clock tree, distance to the spare flops, the trunk's rule), the
register comparison with 1.2, the metal-change rehearsal on scratch copies of both databases (`make rehearsal`), the
views of both revisions held to 1.2's pins and abstract, and power by group. It fails unless both revisions end in
`SIGNOFF PASS` and both rehearsals pass their checks.
