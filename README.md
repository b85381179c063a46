# Elaenia-AOI

Elaenia-AOI is the reference-compare defect classifier of a bare-board inspection processor. It aligns each 32 x 32
tile of a line-scan camera's image with the CAD reference of the board, tracking the board's stretch from tile to tile,
marks extra and missing copper, and reports the marks as blobs on an AXI4-Stream. It is one flat block in IHP SG13G2
with eight SRAMs, closed at 110 MHz and raised to 115 MHz by timing ECO.

![Routed layout of the 2.0 base](runs/routed_2.0.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports, registers and records in
[doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst) and the
review table in [doc/design_review.rst](doc/design_review.rst). Runs and their records are in [runs/](runs/README.rst).

## Releases

**Release 1.2 (540321a) is the current release**, signed off in both revisions at 39.17 mW (110 MHz) and 40.97 mW
(115 MHz). Its record, and those of releases 1.1 (34cfa25) and 1.0 (627399d), are in runs/release.rst. `make
release-1.0`, `make release-1.1` and `make release-1.2` rebuild each from its release commit in a worktree under
`build/` and compare its databases by SHA-1 with the lists in `releases/`; `make release-1.2` ran once on 2026-12-26
(exit 0, all 14 databases equal to the list).

**Release 2.0 is in work on main and not signed off.** It is a new layout of specification revision 1.2 with the
same function, ports, pins, outline and SRAM placement, built to draw at least 15% less power: 133 register-bank
clock gates, a clock tree sized by load, ring SRAM reads of only the banks that a window needs, and the spare fabric
placed by the flow ahead of the tree. The plan and its prediction are in runs/power.rst. `make signoff` builds 2.0
only.

## Release 2.0: targets and results

Release 2.0 has no release run yet, and its figures come from two builds. The one-go build is `make place backend
eco` of the flow of 155184a from an empty `build/` (2026-12-26), whose closure database passes sign-off at 110 MHz.
The staged build is the current flow (6f7193b) from that build's placed database on: the spare fabric chosen from
that placed database, the tree, routing and the seven closure rounds (`make backend eco` in a second checkout,
2026-12-27). Each figure names its build and run.

| Target | Specification | Result | Run |
|---|---|---|---|
| Function | specification revision 1.2, locked testbench unchanged | bench 15 of 15 (12 runs, 4 mask runs, 5 runs of the held flag), `bench_tile_cycles=160`; coverage 99.5% lines, 97.7% branches; mutants 86.7% (bar 85%), 95.0% in control; gate-level 24 of 24; faults 10 of 10 | full sign-off of the one-go closure database |
| Register names | every 1.2 name kept, type changes reported once per bank | 6,073 kept, 3,082 flops in 48 banks with a new cell type, 25 added | `make registers-r12`, one-go build |
| Size | about 32,000 cells, ceiling 64,000 | 45,611 cells at synthesis (36,637 logic cells, 6,098 flops, 139 clock gates) | same full sign-off |
| Power | at most 33.29 mW (110 MHz) and 34.82 mW (115 MHz) on the workload | **19.473 mW** at 110 MHz (release 1.2: 39.17 mW); **20.357 mW** at 115 MHz on a staged sizing round (1.2: 40.97 mW) | full sign-offs of the one-go closure and of the third staged 115 MHz round |
| Core clock, 110 MHz | setup and hold met at every corner | one-go: setup **+0.272 ns**, hold +0.078 ns; staged closure: setup +0.155 ns, hold +0.096 ns (slack check only, no full sign-off yet) | one-go full sign-off; staged: `signoff run --only slack` on each round |
| Sign-off, 110 MHz | `SIGNOFF PASS` | one-go: `SIGNOFF PASS elaenia_aoi: 30 passed`, DRC and LVS included; not the release run | `signoff run signoff/elaenia_aoi.toml --record` |
| 115 MHz revision | setup at 8.6957 ns after an ECO of at most 4% of cells | **fail**, best -0.024 ns (2 endpoints): three sizing rounds staged on the one-go closure (-0.123 ns before); full sign-off of the third: 30 passed, slack (and record) failed, 0.11% of cells changed; the committed rounds have not run on the staged closure | `signoff run signoff/elaenia_aoi_eco.toml`; runs/power.rst |
| Clock insertion, skew | at most 2.7 ns and 0.6 ns | one-go: insertion 2.532 ns, skew **fail** 0.662 ns; staged closure: insertion 2.602 ns, skew **fail** 0.708 ns (0.706 ns after the first trim round) | `make check-clock` with sign-off's extraction |
| Spare flops | every register within 450 um of one | one-go (1.2's sites): **fail**, 465.8 um; staged (33 clusters from the 2.0 placed database): **432.2 um** on its base and closure databases | `make check-spare-distance` |
| Scan shift, reset, trunk rule | every working register on a chain; outputs known after reset; trunk ruled | one-go: 8 chains, 6,098 flops, 32 spare flops off the chains; reset pass (10 outputs); 8 trunk nets with their rule | `make check-scan check-reset-x check-trunk-rule`, one-go closure |
| Outline, SRAMs, pins | those of 1.2 | die 2485.92 x 1553.58 um, SRAMs at 1.2's places; floorplan check passes | `make check-floorplan` |
| Views against 1.2 | pin order equal, LEF abstract equal but for antenna figures | `PIN ORDER PASS` and `ABSTRACT PASS` for the one-go closure and for the third staged 115 MHz round | `make views views-release-1.2` |
| Metal-change rehearsal | slack, frozen with base layers, antenna on a scratch copy of each 2.0 database | one-go base: slack (+0.2722/+0.0780 ns, as before the change), frozen 7 of 7, antenna and routing pass; third staged 115 MHz round: frozen, antenna and routing pass, slack unchanged at -0.024 ns and so failing | `make signoff-rehearsal_base`, `make signoff-rehearsal_eco115` |

## Open

- Release 2.0 is not signed off. No build of the current flow has run from placement through both revisions, and
  there is no clean `make signoff` of a release commit and no `--release` run. The staged build of the current flow
  reached its closure database in this session (setup +0.155 ns, hold +0.096 ns by the slack check); its full sign-offs, 115 MHz rounds, rehearsals and views are still to
  run. In the staged build the tree and routing took 70 minutes and the seven rounds about 2 h 45 min; with
  placement and the two revisions side by side after the closure (about 2 h), a clean `make signoff` comes to
  about 6 h, more than a session leaves once its records are written, so a run that drops a round that changes
  nothing (round 4 here) or a faster router setting is needed before the release run.
- 115 MHz: the best revision so far is -0.024 ns short (2 endpoints, 0.047 ns in all), from three sizing rounds on
  the one-go closure. What is left is two `blob_write_data` registers whose data cross a bank of the blob table
  behind a `buf_16` that drives 314 fF after an `o21ai_1`, which has no larger size. Rounds that add buffers lost at
  routing what they gained by estimate (-0.809 and -0.728 ns), and the resizer cannot remove buffers on these
  routed databases (`RSZ-0074`, `GRT-0703`), so series buffers are removed one at a time by the project's own step.
  The committed rounds have not yet run on a closure of the current flow.
- Clock skew: the one-go closure misses the 0.6 ns limit by 62 ps (the labeler's write branch late for the commit
  paths that it captures, csr's counters, def_tx's banks and tile_seq's queue earliest). The current flow trims the
  late branches in two rounds, the second on sign-off's extraction of the first, and its staged closure still
  misses, at 0.708 ns (0.706 ns after the first trim round), the latest registers at 2.60 ns and the ring's
  `column_2` registers earliest at 1.894 ns. By the closure round's log, the slot gates that the first trim round
  delayed for capture (a `buf_4` ahead of each) end at up to 2.59 ns, over its 2.444 ns ceiling, and its trim step
  steps down delay cells only, not a `buf_4`: the capture delays of one trim round are what the next cannot trim.
- Reset assertion: the paths from the reset synchronizers through the registers' clear arcs do not settle within one
  `clk` period at the slow corner. On the routed base of the current RTL they have -4.154 ns of slack from the control
  reset into `pix_rx` and -1.119 ns from the core reset into `s_csr_rdata` (-4.549 and -1.514 ns at 8.6957 ns), and
  pass at the typical and fast corners (`make check-reset-arcs`, runs/reset_arcs.rst). Review finding R12 stays open.
- Series-buffer removal in the closure rounds was tried and taken out: round 1 with it read -1.957 ns (against
  -0.325 ns without), and round 2 stopped in the timer with signal 11 after a removal.
- `RSZ-0074`: the resizer builds a net's tree from its detailed route, and on some nets (the labeler's select net
  `_03663_` among them) that route reaches one of its pins, also after the net was routed again; the cause inside
  the tool is not found. It stops setup repair in the later closure rounds.
- Gates' enables and placement: many nets run round an SRAM, since the placer does not see the SRAMs as routing
  obstacles. The global route holds no reserve on Metal3.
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
- From earlier releases: 1.1 fault entries run only at a release; review findings F1 to F7; the band budget has 3.3%
  of margin.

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
synthesis with the current one. `make spares-fabric` writes the spare cluster list again from a survey of the placed
database and compares it with the committed one.

    make signoff

builds release 2.0 from a clean checkout: placement, the tree with the spare fabric, routing and GDS, the closure ECO
(seven rounds, each from sign-off's extraction of the one before: four of repair, the tree round and two that trim
the tree's late branches), and then the two revisions side by side: the base's full sign-off, its own scripts and its
metal-change rehearsal on cores 0 to 6, and the two 115 MHz sizing rounds, their sign-off, own scripts and rehearsal
on cores 7 to 14. The project's own scripts are scan shift with the spare flops listed, four-state reset, the clock
tree, the distance to the spare flops and the trunk's rule. Then come the register comparison with 1.2, the views
of both revisions held to 1.2's pins and abstract, and power by group. It fails unless both revisions end in
`SIGNOFF PASS` and both rehearsals pass their checks.
