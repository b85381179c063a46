# Elaenia-AOI

Elaenia-AOI is the reference-compare defect classifier of a bare-board inspection processor. It aligns each 32 x 32
tile of a line-scan camera's image with the CAD reference of the board, tracking the board's stretch from tile to tile,
marks extra and missing copper, and reports the marks as blobs on an AXI4-Stream. It is one flat block in IHP SG13G2
with eight SRAMs, closed at 110 MHz and raised to 115 MHz by timing ECO.

![Routed closure database of the repaired RTL after the final rounds, make signoff of 206bad8](runs/routed_2.0_final.png)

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

**Release 2.0 is in work on main and not signed off.** It is a new layout of specification revision 1.2 with the
same ports, pins, outline and SRAM placement, built to draw at least 15% less power: 133 register-bank clock gates, a
clock tree sized by load, ring SRAM reads of only the banks that a window needs, and the spare fabric placed by the
flow ahead of the tree. The plan and its prediction are in runs/power.rst. Its RTL also mends six defects of revision
1.2 that were seen at the ports with legal input, each with a testbench run that fails without its repair
(runs/repairs.rst): overflow tiles slower than the camera, ring rows and reference queue entries held by frames cut by
a restart, the mask table aliased by eight restarts, two line errors of one beat counted once, the tracking-loop
assertion on a band cut at its deadline, and the untimed assertion of the synchronized resets, now designed out by
masks on every value that crosses between the resets. `make signoff` builds 2.0 only.

## Release 2.0: targets and results

The figures of the repaired RTL come from the function checks of the sources and from one build. The `make
signoff` of 33cd853 in a clean clone with an empty `build/` (2026-12-27, 18:13) built the base and closure rounds 1
to 7. In that checkout the final rounds 8, 9 and 10 then ran from round 7, each under the commit that added it
(7c155f5, 8ead83d, 62c6f44), whose code for it 206bad8 keeps, and `make signoff` of 206bad8 went on from there (from
00:05 on 2026-12-28): the closure's full sign-off and own scripts, both 115 MHz rounds and their sign-off, the
rehearsals, the views and the power groups. Rounds 1 to 7 run the same code in every one of these commits. Two
later commits mend faults that this run found: the far-register lift of the final rounds takes only a buffer of fewer
than eight loads (610a2de), which no layout has run with, and the rehearsals' frozen exception names the fabric's
present spare flop (79621d0), which ran as sign-off of this run's rehearsal databases. The last column gives the
layouts before the repairs for comparison (the one-go build of 155184a's flow and the staged build of 6f7193b's,
recorded in runs/release.rst and runs/power.rst).

| Target | Specification | Repaired RTL | Run | Before the repairs |
|---|---|---|---|---|
| Function | revision 1.2 with its six repairs, each with a run that fails without it | bench 15 of 15 items (12 runs, 5 mask runs, 5 runs of the held flag, `cut_frames`), `bench_tile_cycles=160`; coverage 99.7% lines, 98.3% branches (99.5% and 97.9% by the twelve alone); mutants 86.7% (bar 85%), 95.0% in control; gate-level 24 of 24; faults 22 of 22 with the release entries; all 23 runs pass at R = 2 and R = 4 | function checks of the sources; full sign-off of the closure | the same runs before the repairs fail in `dense_runs`, `line_errors`, `mask_restarts` and `cut_frames` (runs/repairs.rst) |
| Register names | 1.2's names kept, type changes reported once per bank, removals listed with reasons | `REGISTERS PASS: 6053 registers kept, 3081 of them in 48 banks with a new cell type, 96 added, 20 removed as listed` | `make registers-r12` | 6,073 kept, 25 added |
| Size | about 32,000 cells, ceiling 64,000 | 46,276 cell instances at synthesis, 6,149 flops and 141 clock gates among them | count of the synthesized netlist | 45,611 cells, 6,098 flops, 139 gates |
| Power | at most 33.29 mW (110 MHz) and 34.82 mW (115 MHz) on the workload | **20.533 mW** at 110 MHz and **21.461 mW** at 115 MHz (release 1.2: 39.17 and 40.97 mW) | full sign-off of both revisions | 19.473 mW (one-go closure), 20.357 mW (staged 115 MHz round) |
| Core clock, 110 MHz | setup and hold met at every corner | **fail**: setup -0.275 ns (31 of 12,895 endpoints, 3.116 ns in all, `commit_adjacent` into `blob_count` and `blob_write_data`), hold +0.036 ns; round 7 read -0.625 ns | full sign-off of the closure | one-go: +0.272 ns, +0.078 ns |
| Electrical | slew, capacitance, fanout within the kit's limits | **fail**: fanout 9 (limit 8) at three slot branch roots to which round 8 moved far-register buffers (mended in 610a2de, not run); slew and capacitance pass, the `B_ADDR[5]` net that read 2.388 ns in round 7 among them | full sign-off of the closure | pass |
| Sign-off, 110 MHz | `SIGNOFF PASS` | **fail**: `SIGNOFF FAIL elaenia_aoi (not signed off): 28 passed; failed: slack, electrical, record`. DRC (0 violations), LVS, antenna, IR, equivalence, gate-level simulation 24 of 24, faults 10 of 10 and goals pass; record fails on the figures that moved (setup, power 20.533 against 19.473 mW, cell area, excepted endpoints 8 against 16) | `signoff run signoff/elaenia_aoi.toml` in `make signoff` | one-go: `SIGNOFF PASS elaenia_aoi: 30 passed` |
| 115 MHz revision | setup at 8.6957 ns after an ECO of at most 4% of cells | **fail**: round 1 -0.844 ns, round 2 -0.734 ns (200 of 12,895 endpoints, 76.26 ns in all, `commit_adjacent` into `blob_count`), from a closure that misses 110 MHz by 0.275 ns; its full sign-off: `SIGNOFF FAIL elaenia_aoi_eco (not signed off): 29 passed; failed: slack, electrical, record`, with frozen 6 of 6 (0.62% of cells disturbed), DRC, LVS, IR, equivalence, gate-level simulation and faults passing and the fanout failure of the closure; its own scripts all pass (clock 2.634/0.512 ns) | slack check of round 1, full sign-off of round 2 | best -0.024 ns (2 endpoints), three sizing rounds staged on the one-go closure |
| Clock insertion, skew | at most 2.7 ns and 0.6 ns | `CLOCK TREE PASS: insertion 2.639 ns (mean 2.357), skew 0.518 ns`; round 7 read 2.952 and 0.935 ns | `make check-clock` in the own scripts | one-go 2.532/0.662 ns, staged 2.602/0.708 ns |
| Spare flops | every register within 450 um of one | 433.3 um on the closure (34 clusters from this RTL's placed database) | `make check-spare-distance` | 432.2 um (staged), 465.8 um (one-go) |
| Reset assertion | no register samples a value while it is cleared | designed out by masks in `csr`; `RESET ARCS PASS` at slow, typical and fast on the routed closure (worst setup +1.336 ns at slow, into a live buffer address, hold +1.027 ns at fast); round 7 failed at slow on the slow `B_ADDR[5]` net | `make check-reset-arcs` in the own scripts | -4.154 ns at the slow corner into `pix_rx` (routed base before the repairs) |
| Scan shift, four-state reset, trunk rule | every working register on a chain; outputs known after reset; trunk ruled | 8 chains, 6,149 flops, 34 spare flops off the chains on the closure; reset pass (10 outputs); 8 trunk nets with their rule | own scripts of the closure; `make test` | 8 chains, 6,098 flops |
| Outline, SRAMs, pins | those of 1.2 | floorplan check passes | `make check-floorplan` | the same |
| Views, rehearsal | pins, pin order and abstract of 1.2; the metal-change rehearsal passes | `PIN ORDER PASS` and `ABSTRACT PASS` against 1.2 for both revisions, the views' bad-input cases fail as they must; both rehearsals fail, on slack only (-0.275 and -0.734 ns, the revisions' own) with frozen 7 of 7, antenna and routing passing, once their exception names the present fabric's spare flop (79621d0, sign-off rerun on the rehearsal databases of this run) | `make views views-release-1.2`, `make signoff-rehearsal_base signoff-rehearsal_eco115` | pass on the one-go closure and the third staged 115 MHz round |

## Open

- Release 2.0 is not signed off, in either revision. The closure of this run (round 10) misses setup by 0.275 ns
  (31 endpoints: the labeler's `commit_adjacent` and `commit_end` into `blob_count` and `blob_write_data`, about 50
  stages of logic), with the commit registers at the clock window's floor and the write registers near its ceiling,
  so useful skew has no more room. It also fails sign-off's fanout limit (9 against 8) on three clock nets that round
  8 made. The clock tree, slew, capacitance, the reset arcs and every own script pass on it. The 115 MHz revision
  ends at -0.734 ns. No `--release` run has been made.
- The final rounds and the 115 MHz rounds time the nets that they change from placement, and sign-off read them
  worse once routed: -0.275 against -0.234 ns in round 10, -0.844 against -0.69 ns in the first 115 MHz round, and
  -0.433 against -0.206 ns in a second round for setup, which was taken out of the flow (runs/release.rst), so
  repeating such rounds did not converge in this run.
- 610a2de (the far-register lift takes only a buffer of fewer than eight loads) mends the fanout fault that this
  run found; no layout has run with it. 79621d0 (the rehearsals' frozen exception names `spare_c01_flop`) was run
  only as sign-off of this run's two rehearsal databases, where frozen passes.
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
  removes series buffers again with the 115 MHz rounds' step (57 in round 10), where it gained.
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
metal-change rehearsal on cores 0 to 6, and the two 115 MHz sizing rounds (which also mend their slow stages), their sign-off, own scripts and rehearsal
on cores 7 to 14. The project's own scripts are scan shift with the spare flops listed, four-state reset, the clock
tree, the distance to the spare flops, the trunk's rule and the reset arcs at the three corners. Then come the register comparison with 1.2, the views
of both revisions held to 1.2's pins and abstract, and power by group. It fails unless both revisions end in
`SIGNOFF PASS`, both rehearsals pass their checks and both revisions pass their own scripts.
