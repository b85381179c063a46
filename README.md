# Elaenia-AOI

Elaenia-AOI is the reference-compare defect classifier of a bare-board inspection processor. It aligns each 32 x 32
tile of a line-scan camera's image with the CAD reference of the board, tracking the board's stretch from tile to tile,
marks extra and missing copper, and reports the marks as blobs on an AXI4-Stream. It is one flat block in IHP SG13G2
with eight SRAMs, closed at 110 MHz and raised to 115 MHz by timing ECO.

![Routed closure database of the build of 4810342 (labeler writer restructured), round 10, 2026-12-28](runs/routed_2.0_final.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports, registers and records in
[doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst) and the
review table in [doc/design_review.rst](doc/design_review.rst). Runs and their records are in [runs/](runs/README.rst).

## Releases

**Release 1.2 (540321a) is the current release**, signed off in both revisions at 39.17 mW (110 MHz) and 40.97 mW
(115 MHz). Its record, and those of releases 1.1 (34cfa25) and 1.0 (627399d), are in runs/release.rst. `make
release-1.0`, `make release-1.1` and `make release-1.2` rebuild each from its release commit in a worktree under
`build/` and compare its databases by SHA-1 with the lists in `releases/`; `make release-1.2` ran once on 2026-12-26
(exit 0, all 14 databases equal to the list). The functional ECO of 1.1 and the metal changes of 1.1 and 1.2 are not
part of 2.0's build; their scripts and patches stand at those release commits, where these targets run them.

**Release 2.0 is in work on main and not released.** Its 110 MHz base signs off (`SIGNOFF PASS`, build of 4810342); its 115 MHz revision misses setup by 0.033 ns at one endpoint. It is a new layout of specification revision 1.2 with the
same ports, pins, outline and SRAM placement, built to draw at least 15% less power: 133 register-bank clock gates, a
clock tree sized by load, ring SRAM reads of only the banks that a window needs, and the spare fabric placed by the
flow ahead of the tree. The plan and its prediction are in runs/power.rst. Its RTL also mends six defects of revision
1.2 that were seen at the ports with legal input, each with a testbench run that fails without its repair
(runs/repairs.rst): overflow tiles slower than the camera, ring rows and reference queue entries held by frames cut by
a restart, the mask table aliased by eight restarts, two line errors of one beat counted once, the tracking-loop
assertion on a band cut at its deadline, and the untimed assertion of the synchronized resets, now designed out by
masks on every value that crosses between the resets. The labeler's writer finds each class's lowest candidate, its
owner and blob side by side and selects between the two classes last (4810342), which removed the closure's setup
misses. `make signoff` builds 2.0 only.

## Release 2.0: targets and results

The function figures come from the function checks and the faults check of 7602391 (2026-12-28), which added the
cases `ending_blobs` and `band_centers` and their two faults; the others come from one build of 4810342, the repaired RTL with the
labeler's writer restructured. In a clean clone with an empty `build/` (2026-12-28, from 03:02) `make place` and
`make eco` built the base and the ten closure rounds, the final rounds 8 to 10 under ae17adf, the only commit after
4810342 that changes what they run. In that checkout the closure's full sign-off (with `--record`), its own scripts,
and the 115 MHz rounds with their sign-off then ran by their `make` targets, with the same cores and threads as `make
signoff` gives them. The rehearsals, the views and the power groups were not run on this build. A clean clone of 7602391 (2026-12-28,
17:53 to 20:47) rebuilt the base and the closure with `make place` and `make eco`: every round's slack check read
the same figures as before (round 1 -0.305 ns to round 9 +0.327 ns), and its `make signoff-full` (without `--record`)
gave the 110 MHz sign-off row below. The last column
gives the closure before the writer's change (the clean run of 33cd853 with the final rounds of 206bad8, recorded in
runs/release.rst).

| Target | Specification | Build of 4810342 | Run | Before the writer's change |
|---|---|---|---|---|
| Function | revision 1.2 with its six repairs, each with a run that fails without it | bench 15 of 15 items (12 runs, 5 mask runs, 5 runs of the held flag, `cut_frames`), `bench_tile_cycles=160`; coverage 99.7% lines, 98.3% branches (99.5% and 98.0% by the design's own bench alone); mutants 86.7% (bar 85%), 95.0% in control, the same five survivors; faults 12 of 12 in both configurations (12 more are planted only at a release), two of them one-line faults that only the cases `ending_blobs` and `band_centers` catch (runs/one_line_faults.rst); all 23 runs pass at R = 2 and R = 4; gate-level 24 of 24 with them (full sign-off of 7602391 on the rebuilt closure); the writer's change proven equal to the RTL before it register by register (Yosys, 4,716 of 4,716 points) | function checks and `--only faults` of 7602391 (2026-12-28); full sign-off of 7602391 for gate-level | the same, with coverage 99.5% lines and 97.9% branches by the twelve alone |
| Register names | 1.2's names kept, type changes reported once per bank, removals listed with reasons | `REGISTERS PASS: 6052 registers kept, 3080 of them in 48 banks with a new cell type, 96 added, 21 removed as listed` (`center_x[4]`, which always equals `center_x[3]`, is merged into it) | `make registers-r12` | 6,053 kept, 20 removed |
| Size | about 32,000 cells, ceiling 64,000 | 45,671 cell instances at synthesis (36,455 without buffers and ties), 6,148 flops and 141 clock gates among them | count of the synthesized netlist | 46,276 cells (37,187), 6,149 flops, 141 gates |
| Power | at most 33.29 mW (110 MHz) and 34.82 mW (115 MHz) on the workload | **20.071 mW** at 110 MHz and **20.983 mW** at 115 MHz (the sum of round 2's sign-off power table) (release 1.2: 39.17 and 40.97 mW) | full sign-off of both revisions | 20.533 mW and 21.461 mW |
| Core clock, 110 MHz | setup and hold met at every corner | **pass**: setup +0.270 ns (`commit_adjacent` into `blob_write_data[44]`), hold +0.104 ns (round 7 read -1.507 ns, through delay cells that fanout repair had taken as buffers, which round 8 turns into `buf_4`) | full sign-off of the closure | -0.275 ns (31 endpoints), +0.036 ns |
| Electrical | slew, capacitance, fanout within the kit's limits | **pass**: 19 of 19 items (worst fanout 7 of 8) | full sign-off of the closure | fanout 9 at three clock nets |
| Sign-off, 110 MHz | `SIGNOFF PASS` | **`SIGNOFF PASS elaenia_aoi: 31 passed; not applicable: frozen, rebuilt, levels`** (7602391, rebuilt closure): DRC (0 violations), LVS, antenna, IR, equivalence, gate-level simulation 24 of 24 with the cases `ending_blobs` and `band_centers`, faults 12 of 12, goals, and record (17 of 17 figures within 2% of runs/signoff.csv) pass; the first sign-off of this build (with `--record`, before 7602391) passed 30 with faults 10 of 10 and wrote those figures (cell area 856,830 um2) | `signoff run signoff/elaenia_aoi.toml --record` by `make signoff-full` | `SIGNOFF FAIL`, 28 passed; failed slack, electrical, record |
| 115 MHz revision | setup at 8.6957 ns after an ECO of at most 4% of cells | **fail**: round 1 -0.046 ns by its slack check, round 2 -0.033 ns at 1 endpoint (`commit_class` into `slot_blob[100]`), hold +0.104 ns; round 2's full sign-off: every check passed except slack, which stays open under the pending list's row (parasitics, electrical with fanout at most 7 of 8, frozen 6 of 6, LVS, IR, equivalence, gate-level simulation 24 of 24 and the rest); DRC, faults, goals and record were still running when these figures were taken, so that run has no verdict here, and the 115 MHz rows of runs/signoff.csv are the earlier build's.; frozen 6 of 6; own scripts: scan, clock (2.659/0.532 ns), spare distance and trunk rule pass, **reset arcs fail at slow** (-0.191 ns, core reset into `B_MEN` of a ring SRAM; +0.204 ns at 110 MHz). A third sizing round read -0.123 ns (7 endpoints) and was taken out | slack check of round 1, full sign-off of round 2 | round 2 -0.734 ns (200 endpoints) |
| Clock insertion, skew | at most 2.7 ns and 0.6 ns | `CLOCK TREE PASS: insertion 2.659 ns (mean 2.360), skew 0.532 ns` on the closure; round 4 read 3.217 and 1.205 ns, before the tree round | `make check-clock` in the own scripts | 2.639 and 0.518 ns |
| Spare flops | every register within 450 um of one | `SPARE DISTANCE PASS: worst 418.6 um` on the closure (the 34 clusters chosen from the RTL before the writer's change) | `make check-spare-distance` | 433.3 um |
| Reset assertion | no register samples a value while it is cleared | designed out by masks in `csr`; `RESET ARCS PASS` at slow, typical and fast on the routed closure (worst setup +0.204 ns at slow, into `B_MEN` of a ring SRAM from the core reset; hold +0.888 ns at fast) | `make check-reset-arcs` in the own scripts | pass, worst +1.336 ns at slow |
| Scan shift, four-state reset, trunk rule | every working register on a chain; outputs known after reset; trunk ruled | `SCAN SHIFT PASS: 8 chains, 6148 flops, 34 spare flops`; `RESET X PASS` (10 outputs); `TRUNK RULE PASS: 8 trunk nets` | own scripts of the closure; `make test` | the same with 6,149 flops |
| Outline, SRAMs, pins | those of 1.2 | floorplan check passes | `make check-floorplan` | the same |
| Views, rehearsal | pins, pin order and abstract of 1.2; the metal-change rehearsal passes | base rehearsal: slack, frozen 7 of 7, antenna and routing pass once its exception names `spare_c02_flop` (0c10fa8); the 115 MHz rehearsal and the views were not run on this build (the views passed against 1.2 on the closure before the writer's change) | `make views views-release-1.2`, `make signoff-rehearsal_base signoff-rehearsal_eco115` | views pass; rehearsals fail on slack only |

## Open

- Release 2.0 is not signed off until both revisions end in `SIGNOFF PASS`. The 110 MHz base passes (`SIGNOFF PASS elaenia_aoi: 30 passed`). The 115 MHz revision misses setup by 0.033 ns at one `slot_blob` endpoint (`commit_class` through the class select and the area sum) and its reset arcs check by 0.191 ns at slow; a third sizing round made setup worse. The views, the 115 MHz rehearsal and the power groups were not run on this build. No `--release` run
  has been made.
- The rounds that trim the tree (6 and 7) keep `buf_1` and `buf_2` from repair, so their fanout repair took
  `dlygate4sd3_1` cells as buffers again and setup fell from +0.175 to -1.507 ns; the final rounds turn such cells into
  `buf_4` (69 in round 8). Two hold cells in series (about 1.5 ns) stay on the labeler's write paths, from hold repair
  behind the write branch's useful skew of rounds 1 to 4, which the new writer no longer needs.
- In the final rounds of this build no far-register buffer could be fed from its own side of a macro: each of the
  eight has only buffers of eight loads up its branch there. The clock check passes without it.
- `spare_c19_low0` read as partly extracted (its antenna diode's wire piece joined to nothing) from the base through
  round 8, while sign-off's LVS of round 2 passed; round 9 routed it again, after which it reads whole. The cause in
  the router or the extraction is not found.
- A carry-save sum of the merged blob's area for the 115 MHz `slot_blob` paths placed no better than the adder tree
  (runs/release.rst) and is not on main.
- The trim rounds' removal of capture `buf_4` cells (6b131ae) found none to remove in the run of 33cd853; the late branches
  are slot gates whose earliest register leaves no room and blob_table's capture branch (`blob_read_data[46]` at
  3.203 ns after round 6).
- 115 MHz: before the repairs the best revision was -0.024 ns short (2 endpoints), from three sizing rounds on the
  one-go closure, where two `blob_write_data` registers take data across a bank of the blob table behind a `buf_16`
  driving 314 fF after an `o21ai_1`, which has no larger size. The resizer cannot remove buffers on these routed
  databases (`RSZ-0074`, `GRT-0703`), so series buffers are removed one at a time by the project's own step.
- Clock skew before the repairs: the one-go closure missed the 0.6 ns limit at 0.662 ns and the staged closure at
  0.708 ns, where the slot gates that the first trim round delayed for capture (a `buf_4` ahead of each) ended over
  the next round's ceiling.
- Series-buffer removal in the first closure rounds was tried and taken out: round 1 with it read -1.957 ns (against
  -0.325 ns without), and round 2 stopped in the timer with signal 11 after a removal. The final round for setup
  removes series buffers again with the 115 MHz rounds' step (57 in round 10 of the 206bad8 run, none in this build), where it gained.
- `RSZ-0074`: the resizer builds a net's tree from its detailed route, and on some nets (the labeler's select net
  `_03663_` among them) that route reaches one of its pins, also after the net was routed again; the cause inside
  the tool is not found. It stops setup repair in the later closure rounds. Up to round 8 the closure rounds set no
  parasitics source for the nets that repair changes, so their setup repair inserted no buffer at all (`RSZ-0075`).
- Gates' enables and placement: many nets run round an SRAM, since the placer does not see the SRAMs as routing
  obstacles. The global route holds no reserve on Metal3.
- The ring's `window_known` marks window bits 39:36 known while 2.0 reads only the banks that the first 36 bits
  need, so those bits are stale; no unit reads them, and the unit benches of ref_ring and tile_seq fail on them
  (`make units`: 10 of 12 pass). Those two checks stay in as listed misses.
- Mutants that survive in the draw of the repaired sources: 5 (the tile place 1 of `def_tx` loaded when no tile ends,
  whose fields are stable until they are read), 23 (`queue_shift_y` without its reset, a gated bank that always loads
  before it is read), 18 and 19 (SRAM wrapper enables), and 101 in control. The scores are 86.7% (bar 85%) and 95.0%.
- The deadline part of `cut_frames` reaches the window in which the old tracking-loop assertion fired only at a
  reference delay of 2070 cycles (1775 at R = 4). A change of the search or compare schedule can move that window, and
  the part would then pass without reaching it.
- The 160-run overflow tiles of the defect report skipped 2 tiles there. The case's 160-run layout (five bars of full
  height) took up to 153 cycles a tile before the repair and skipped none, so that figure is not reproduced.
- `s_ref_tready` still waits while a frame is open and its band 0 may need the ring row that the next line reuses (B's
  line 64 in `cut_frames`, about 938 cycles). The run allows that wait and requires it to end within 8 cycles of the
  cut.
- The tile timing figures of the overflow repair come from a print in scratch copies, not from a committed check.
- A gate stuck open is invisible to the bench where the bank's old hold was redundant: search_array's live and
  difference banks, argmin's levels, pix_rx's band information and write address, ref_rx's write and line counts,
  the six SRAM capture banks, tile_seq's queue entries, band geometry and centre, free-line, compare load and free
  candidates, tracker, and labeler's commit, write and capture banks.
- compare's information queue (201 flops) and the labeler's banks behind `token_ready` stay on their unit gates,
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
twelve runs, the five mask runs, the five runs of the output held flag and the run of cut frames), the flow through placement (which stops on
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
(ten rounds, each from sign-off's extraction of the one before: four of repair, the tree round, two that trim the
tree's late branches, and three final rounds that take delay cells out of data nets, resize the tree into its window
and mend the slow stages of the failing paths, the last two with the resizer buffering and the last also resizing
the tree for setup and removing series buffers), and then the two revisions side by side: the base's full sign-off, its own scripts and its
metal-change rehearsal on cores 0 to 6, and the three 115 MHz sizing rounds (which also mend their slow stages), their sign-off, own scripts and rehearsal
on cores 7 to 14. The project's own scripts are scan shift with the spare flops listed, four-state reset, the clock
tree, the distance to the spare flops, the trunk's rule and the reset arcs at the three corners. Then come the register comparison with 1.2, the views
of both revisions held to 1.2's pins and abstract, and power by group. It fails unless both revisions end in
`SIGNOFF PASS`, both rehearsals pass their checks and both revisions pass their own scripts. With
`SIGNOFF_RECORD=--record` both sign-offs write their figures to `runs/signoff.csv`, which sign-off's record check
compares with; after a change that moves them the file is committed.
