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

Release 2.0 has a base at 110 MHz that passes sign-off, built in one make run from an empty `build/` of the flow of
155184a: placement, the tree, routing and the nine closure rounds (`make place backend eco`, 20:37 to 23:56 on
2026-12-26), then its full sign-off. There is no clean `make signoff` of a release commit and no release run yet,
the clock tree misses the skew limit by 62 ps, and the 115 MHz revision does not yet meet setup, so release 2.0 is
not signed off. Each figure names its run; "the one-go build" is the run above.

| Target | Specification | Base 2.0 at 110 MHz | Run |
|---|---|---|---|
| Function | specification revision 1.2, locked testbench unchanged | bench 15 of 15 (12 runs, 4 mask runs, 5 runs of the held flag), `bench_tile_cycles=160`; coverage 99.5% lines, 97.7% branches; mutants 86.7% (bar 85%) and 95.0% in control; gate-level 24 of 24; faults 10 of 10 | full sign-off of the one-go build's closure database |
| Register names | every 1.2 name kept, type changes reported once per bank | 6,073 kept, 3,082 flops in 48 banks with a new cell type, 25 added | `make registers-r12` in the one-go build |
| Size | about 32,000 cells, ceiling 64,000 | 45,611 cells at synthesis (36,637 logic cells, 6,098 flops, 139 clock gates, 133 of them new) | same full sign-off |
| Power | at most 33.29 mW (110 MHz) and 34.82 mW (115 MHz) on the workload | **19.473 mW** at 110 MHz (clock tree 4.920, flops 4.075, SRAMs 8.969, logic 0.592, other buffers 0.916), against 39.17 mW for release 1.2; 115 MHz in the row below | same full sign-off; `make power-groups` |
| Core clock | 110 MHz, slow corner | setup **+0.272 ns**, hold +0.078 ns | same full sign-off |
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS elaenia_aoi: 30 passed` (frozen, rebuilt, levels and record not applicable), DRC and LVS included; not the release run | `signoff run signoff/elaenia_aoi.toml --record` on the closure database |
| Clock insertion, skew | at most 2.7 ns and 0.6 ns | insertion 2.532 ns; skew **fail**: 0.662 ns (earliest register 1.870 ns, mean 2.133 ns), the labeler's write branch latest | `make check-clock` on the closure database with sign-off's extraction |
| Spare flops | every register within 450 um of one | **fail**: 8 registers up to 465.8 um away (1.2: 438.9 um) | `make check-spare-distance`, closure database |
| Scan shift, reset, trunk rule | every working register on a chain; outputs known after reset; trunk ruled | 8 chains, 6,098 flops and 32 spare flops off the chains; reset pass (10 outputs); 8 trunk nets with their rule | `make check-scan check-reset-x check-trunk-rule`, closure database |
| Outline, SRAMs, pins | those of 1.2 | die 2485.92 x 1553.58 um, SRAMs at 1.2's places; floorplan check passes | `make check-floorplan`, 1ed5c60 |
| Views against 1.2 | pin order equal, LEF abstract equal but for antenna figures | pin order equal; abstract equal to 1.2's but for antenna figures (`ABSTRACT PASS`), its obstruction now set to 1.2's rectangle once the written one is seen inside it; 115 MHz views not built | `make views views-selftest views-release-1.2 REVISION_VARIANTS=closure` on the closure database |
| 115 MHz revision | setup at 8.6957 ns after an ECO of at most 4% of cells | **fail**: the closure database itself reads -0.123 ns at 115 MHz (18 endpoints). Two ECO rounds with round 2 removing only its own rebuffer chains: setup -0.728 ns (45 endpoints, commit_end to blob_write_data), every other check passing (30 passed, 20.36 mW, disturbed share 0.92%); about 25 of round 1's rebuffer cells stood in series on the worst path. Round 2 as now committed, removing every chain (0.73% of cells changed): -0.543 ns (33 endpoints) by the slack check | `make eco115`, then `signoff run signoff/elaenia_aoi_eco.toml --record` on round 2; the committed round 2 staged from the same round 1 on 571fee0, `signoff run --only slack`; `make eco115-timing` on the closure database |
| Metal-change rehearsal | slack, frozen with base layers, antenna on a scratch copy of each 2.0 database | base: slack (+0.2722/+0.0780 ns, as before the change), frozen 7 of 7, antenna and routing pass; 8 spare gates and one spare flop, the flop on a leaf 378 um away whose path to `clk` passes no gate, joined to the core reset and a scan chain, 28 changed nets routed in one router run, the 8 ruled nets kept; 115 MHz not run, since that revision does not pass | `make rehearsal_base signoff-rehearsal_base` on the closure database |

The layout of the closure database is in [runs/routed_2.0.png](runs/routed_2.0.png). Release 1.2's figures are in
runs/release.rst, and the table of every run is in runs/README.rst.

## Open

- Release 2.0 is not signed off: the 115 MHz revision misses setup, the tree misses its skew limit, and one clean
  `make signoff` of a release commit with both `--release` runs is still to run. The one-go build took 3 hours
  19 minutes to the closure database; with both full sign-offs, the 115 MHz rounds, the rehearsals and the views, a
  clean `make signoff` is estimated at about six hours, so it needs the two revisions' stages run side by side.
- 115 MHz: the closure database reads -0.123 ns (18 endpoints), but the ECO rounds make it worse. Round 1's setup
  repair strings rebuffer chains (5 chains of 46 cells, the longest 24) on the labeler's commit paths, which read
  -0.809 ns once routed; round 2 removed only its own chains and read -0.728 ns at its full sign-off. Round 2 now
  removes every chain and reads -0.543 ns (33 endpoints, from tail_discard and commit_end to blob_write_data) by the
  slack check in a staged run; that round has had no full sign-off. Setup repair that adds buffers on these paths
  loses at routing what it gains by estimate, so a round that repairs by sizing alone from the closure database is
  the next step. The 115 MHz rehearsal and views wait for a passing revision.
- The clock tree meets its insertion limit (2.532 ns) and misses skew by 62 ps (0.662 ns against 0.6): the labeler's
  write branch stays late for the setup of the commit paths that it captures, and csr's counters, def_tx's banks and
  tile_seq's queue are the earliest (1.870 ns).
- Closure rounds 5 to 7 changed nothing in the one-go build (setup repair stops at once on `RSZ-0074`, a global
  route that reaches 2 of a net's 8 pins), and cost about 33 minutes of it.
- Spare flops: 8 registers lie up to 465.8 um from a spare flop, over the 450 um limit; the spare sites are 1.2's.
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
(nine rounds, each from sign-off's extraction of the one before, the eighth and ninth for the tree) and its full sign-off, the 115 MHz ECO rounds and their sign-off, the project's own scripts on both revisions (scan
shift with the spare flops listed, four-state reset, clock tree, distance to the spare flops, the trunk's rule), the
register comparison with 1.2, the metal-change rehearsal on scratch copies of both databases (`make rehearsal`), the
views of both revisions held to 1.2's pins and abstract, and power by group. It fails unless both revisions end in
`SIGNOFF PASS` and both rehearsals pass their checks.
