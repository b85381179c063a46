# Elaenia-AOI

Elaenia-AOI is the reference-compare defect classifier of a bare-board inspection processor. It aligns each 32 x 32
tile of a line-scan camera's image with the CAD reference of the board, tracking the board's stretch from tile to tile,
marks extra and missing copper, and reports the marks as blobs on an AXI4-Stream. It is one flat block in IHP SG13G2
with eight SRAMs, to be closed at 110 MHz and raised to 115 MHz by timing ECO.

![Routed layout](runs/routed.png)

**Release 1.2 is commit 540321a**, the current release (runs/release.rst). It puts a fabric of 640 spare cells in 32
clusters into both 1.1 revisions, and then makes specification revision 1.2 (`STATUS.OUTPUT_HELD`, ID minor revision
2) in metal alone on those spares (runs/metal_eco.rst). One `make signoff` of a clean checkout of 540321a built it in
3 hours 30 minutes on 15 cores and exited 0: release 1.0's and 1.1's databases equal by SHA-1 to those releases',
both spares databases through the checks that the metal change relies on (`SIGNOFF PARTIAL ... 10 passed`, nothing
failed), and `SIGNOFF PASS elaenia_aoi_r12: 32 passed` and `SIGNOFF PASS elaenia_aoi_eco_r12: 32 passed` with their
base layers equal to their spares databases; the project's own scripts passed on both 1.2 databases. Both 1.2
configurations then passed with `signoff run --release` on that run's databases (`SIGNOFF PASS ... 32 passed`, all
23 fault entries caught, every figure equal to the record). The commits after 540321a change records and documents
only.

**Release 1.1 is commit 34cfa25**, the previous release (runs/release.rst). It adds the class masks of specification revision 1.1
(`CONTROL.MASK_EXTRA`, `CONTROL.MASK_MISSING`, ID minor revision 1) to both layout revisions by functional ECO on
their 1.0 databases (runs/functional_eco.rst), and gives the hand-off views antenna figures and pin limits
(runs/antenna.rst). One `make signoff` of a clean checkout of a6eb087 built it: release 1.0's databases (equal by SHA-1
to release 1.0's), the patch and repair of both revisions, their sign-offs, the project's own scripts and the views.
Those sign-offs passed every check but `record`, whose rows lacked one figure; 34cfa25 adds the rows and changes no
other file, and both 1.1 configurations then gave `SIGNOFF PASS` with `signoff run --release` on that run's databases.
A later `make signoff` of a clean checkout of 8cb44e2, whose build files are 34cfa25's, exited 0 in 3 hours 22 minutes
with both 1.1 configurations at `SIGNOFF PASS` and every figure of the table below the same.

**Release 1.0 is commit 627399d**: both revisions signed off from one `make signoff` of a clean checkout and again
with `--release`. `make release-1.0` rebuilds it, and `make release-1.1` rebuilds release 1.1.

The specification is in [doc/specification.rst](doc/specification.rst), the ports, registers and records in
[doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst) and the
review table in [doc/design_review.rst](doc/design_review.rst). Runs and their records are in [runs/](runs/README.rst),
the first full pass in [runs/routing.rst](runs/routing.rst), the closure and the `make signoff` run in
[runs/closure.rst](runs/closure.rst), the 115 MHz ECO in [runs/eco.rst](runs/eco.rst), the functional ECO of release 1.1
in [runs/functional_eco.rst](runs/functional_eco.rst), the antenna figures of the views in
[runs/antenna.rst](runs/antenna.rst), and the spare cells and metal change of release 1.2 in
[runs/metal_eco.rst](runs/metal_eco.rst).

## RTL freeze

The RTL in `rtl/` is frozen at commit 0b7cf5a, and release 1.1 changes it only through `eco/masks/source.patch`,
which `make r11-source` applies to a copy in `build/r11`, and release 1.2 through `eco/held/source.patch` on top of
it, which `make r12-source` applies to a copy in `build/r12` (specification, Revisions). A later RTL change must name, in its commit, the report, review finding or
failing test that calls for it. The frozen RTL synthesizes to 42,817 logic cells (91,163 with buffers and ties),
629,448 um2 of cell area, 6,054 flops and 8 SRAMs, and the outline is fixed at a core of 2465.76 x 1530.90 um and a die
of 2485.92 x 1553.58 um (1.600:1, 48.4% at the floorplan).

## Targets and results

### Release 1.2 (current release, 540321a)

Figures from the clean-checkout `make signoff` of 540321a and the `--release` runs of both 1.2 configurations on its
databases (runs/release.rst); they equal the staged run's of runs/metal_eco.rst, whose databases have the same SHA-1.

| Target | Specification | Base 1.2 at 110 MHz | 115 MHz 1.2 | Run |
|---|---|---|---|---|
| Function | specification revision 1.2 | bench 15 of 15 (12 runs with STATUS bit 4 checked, 4 mask runs, 5 runs of the flag); coverage 99.3% lines, 97.7% branches; mutants 28 of 30 and 19 of 20 (93.3% and 95.0% by the design's own bench); 10 fault entries of the flag caught; equiv and rtl pass against the 1.2 netlist and RTL | the same | 540321a clean run and `--release` (23 of 23 fault entries at the release) |
| Core clock | 110 and 115 MHz, slow corner, 5% OCV, extracted | setup +0.2448 ns, hold +0.0770 ns | setup +0.0547 ns, hold +0.0774 ns | 540321a clean run and `--release` |
| Metal change | spares and wires only, fill included | no cell added, removed, moved or resized; base layers equal to the spares database; 41 nets changed (56 in sign-off's count, which adds nets that the router moved aside); one spare diode for the antenna rule | the same; 41 nets (51) | 540321a clean run (metal stage log, frozen, goals) |
| Spare cells | about 1% of instances, every register within a stated distance | 640 in 32 clusters (1.12%); every register within 439 um of a spare flop (limit 450 um) | the same places | 540321a clean run (spares checks, `make spares-distance`) |
| Spares database | the checks that the metal change relies on | 10 checks pass; setup +0.2462 ns, hold +0.0764 ns; 1 driver upsized | 10 checks pass; setup +0.0547 ns, hold +0.0773 ns; no repair | 540321a clean run (`make signoff-spares_*`) |
| ECO budget | 115 MHz at most 4% from the base's closure database | - | 2.39%: timing ECO, 1.1 patch, spares | 540321a clean run and `--release` (goals) |
| Frozen parts | ports, pins, pin order, outline, clock tree, base layers | 7 of 7, the used spare flop excepted from the tree | the same | 540321a clean run and `--release` |
| Scan shift | every register on a chain | 8 chains, 6,073 flops; 31 spare flops off the chains with tied clocks | the same | `make checks-r12_*`, 540321a clean run |
| Four-state reset | control outputs and the new register known after reset | pass, with `spare_c01_flop` (the flag) | the same | `make checks-r12_*`, 540321a clean run |
| Clock insertion, skew | at most 2.7 ns, 0.6 ns | 2.264 ns, 0.517 ns | 2.276 ns, 0.530 ns | `make check-clock` on sign-off's extraction, 540321a clean run |
| Power, IR drop | at most 2% per rail | 39.17 mW, 0.058% | 40.97 mW, 0.061% | 540321a clean run and `--release` |
| DRC, LVS, antenna | kit decks, no waiver | DRC 0, LVS clean, strict antenna deck 0 | DRC 0, LVS clean, strict antenna deck 0 | 540321a clean run (DRC main and extra rules; main at `--release`), `make antenna-strict` |
| Views | antenna figures and limits on every pin, one pin order | 323 pins checked; pin order equal to 1.1 | the same; pin order equal to the base | `make views`, 540321a clean run |

### Release 1.1

Figures from the `--release` runs of 34cfa25 on the databases of the clean-checkout `make signoff` of a6eb087
(runs/release.rst), and from that run's own scripts and views. They equal the staged run's of runs/functional_eco.rst,
whose databases have the same SHA-1.

| Target | Specification | Base 1.1 at 110 MHz | 115 MHz 1.1 | Run |
|---|---|---|---|---|
| Function | specification revision 1.1 | 12 runs and 4 mask runs pass (bench 15 of 15); coverage 99.3% lines, 97.7% branches, mutants 28 of 30 and 19 of 20 by the design's own bench; equiv and rtl pass against the 1.1 netlist and RTL | the same | 34cfa25 `--release` |
| Core clock | 110 and 115 MHz, slow corner, 5% OCV, extracted | setup +0.242 ns, hold +0.067 ns | setup +0.034 ns, hold +0.067 ns | 34cfa25 `--release` |
| Patch budget | at most 0.5% of instances per revision | 0.14% (79 added, 1 resized, 1 moved) | 0.14% (78 added, 1 resized) | 34cfa25 `--release` (frozen, goals) |
| ECO budget | 115 MHz at most 4% from the base's closure database | - | 1.27%, timing ECO and patch | 34cfa25 `--release` (goals) |
| Frozen parts | ports, pins, pin order, outline, clock tree | unchanged, 18 new registers on existing leaves | the same | 34cfa25 `--release` |
| Scan shift | every register on a chain | 8 chains, 6,072 flops (6,054 and 18 new) | the same | `make checks-r11_*` in the a6eb087 clean run |
| Clock insertion, skew | at most 2.7 ns, 0.6 ns | 2.278 ns, 0.538 ns | 2.293 ns, 0.552 ns | `make check-clock` on sign-off's extraction, a6eb087 clean run |
| Power, IR drop | at most 2% per rail | 39.15 mW, 0.058% | 40.94 mW, 0.061% | 34cfa25 `--release` |
| DRC, LVS, antenna | kit decks, no waiver | DRC 0, LVS clean, strict antenna deck 0 | the same (1.0 had 4 inputs at 203-205 of 200) | 34cfa25 `--release`; `make antenna-strict` in the a6eb087 clean run |
| Views | antenna figures on every LEF pin, limits on every Liberty pin | 323 pins checked; 178 inputs with gates, 7 with a diode, largest own ratio 147.9 of 200; pin order equal to 1.0 | 25 inputs with a diode, largest own ratio without one 182.3; pin order equal | `make views` in the a6eb087 clean run |

### Release 1.0 (previous release, 627399d)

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

For release 1.1 (34cfa25): specification revision 1.1 in the specification and interface, the model and its four mask
cases, the 1.1 RTL and testbench as a patch (`make r11-source`), the functional ECO of both revisions with its repair
round, their sign-off configurations, and the views' antenna figures, pin limits and their check. One `make signoff`
of a clean checkout built all of it, and both 1.1 configurations pass with `--release` on its databases; the project's
own scripts pass on both 1.1 databases, and the strict antenna deck finds nothing in either 1.1 GDS, since 1.1 puts
diodes on the four inputs that broke the rule in the 115 MHz revision of 1.0 (runs/antenna.rst).

For release 1.2 (540321a): specification revision 1.2 in the specification and interface, the model and
its five cases of the flag, the 1.2 RTL and testbench as a second patch (`make r12-source`) whose synthesis keeps every
1.1 register name and adds one, the spare fabric in both revisions with its repair round and checks, the metal-only
change on the spares, their sign-off configurations, and the project's scan, clock-tree and reset checks with the spare
flops listed (runs/metal_eco.rst). Hand-made mutants of the 1.1 and 1.2 logic are `[[fault]]` entries of the
configurations (13 of the masks, 10 of the flag), and the review table names the findings of both plans
(doc/design_review.rst). make now decides the stages that read a sign-off's extraction on its content, not its date.
One `make signoff` of a clean checkout of 540321a built all of it and ended with both 1.2 revisions at `SIGNOFF PASS`,
and both 1.2 configurations pass with `--release` on its databases (runs/release.rst). A second `make signoff` in that
built checkout signed off again and redid no layout stage: every stage that reads a sign-off's extraction found its
content stamp unchanged, and no database under `build/flow/results` was rewritten (runs/release.rst).

Open:
- The clock tree's nets lost their non-default routing rule (double spacing) in the spare insertion, since the router
  rips up every net with such a rule whenever it runs and a metal change could not repair what that moved
  (runs/metal_eco.rst). The clock checks pass on the result.
- The 1.1 fault entries run only at a release in the 1.2 configurations (about six minutes each). Two hand-made
  mutants of the mask table cannot be seen at the ports and have no entry (tb/README.rst).
- In two trials of the 115 MHz patch, the repair round's resizer stopped on an untouched net (RSZ-0074), also with
  the router's guide updates saved and the global routes rebuilt. With the final patch it ran. The cause is not
  found, and the round now runs a repair only where a path misses its margin.
- The mask table's depth of eight frames rests on the specification's argument (Records out) and on the testbench's
  `mask_change` run, not on a proof.
- The margins are thin: in 1.0 the base's setup 0.2 ps and hold 6 ps at slow, skew 35 ps under its limit, and the
  115 MHz revision's setup 15 ps; in 1.1 the base's setup 0.24 ns, hold 67 ps and skew 62 ps under its limit, and the
  115 MHz revision's setup 34 ps; in 1.2 the 115 MHz revision's setup 55 ps. They repeat exactly at the pinned thread count, but any change upstream must be judged
  again at sign-off.
- The floorplan revision of review findings F1 to F7 (a mouth between the odd ring banks, fenced channels) did not
  route in three shapes and was withdrawn; the findings stay open, and the base closed on the first floorplan.
- Mutants 15, 16, 23 and 94 survive in 1.0, each with its reason in tb/README.rst. In the 1.1 and 1.2 runs, whose
  `signoff` is version 1.6d, mutant 23 is proved equivalent, and 15, 16 and 94 survive.
- The band budget has 3.3% of margin for sustained worst-case tiles, less than the plan's 8% (specification, Throughput budget).
- The block is one flat level, so flat timing across a hierarchy does not apply, and no such script exists.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off.
It also needs OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout, and Python 3 with pytest (installed by `.ci/run`, from pip or, where the system Python refuses pip, from the distribution; CI has run on 3.11 and 3.13).

## Test

    make test

runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` on release 1.0
(`signoff/elaenia_aoi.toml`), on release 1.1 (`signoff/elaenia_aoi_r11.toml`, with the four mask runs) and on
revision 1.2 (`signoff/elaenia_aoi_r12.toml`, with the mask runs and the five runs of the output held flag) side by
side, the flow through placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), `signoff run --early` on the placed database, the floorplan and scan check
with its bad-input test, the scan shift simulation through all eight chains, the four-state reset simulation and the
bad-input tests of the 1.1 patch points and of the 1.2 register comparison. CI runs the same command (`.ci/run`).
`python3 tb/run_bench.py` runs the 1.0 testbench alone, and `make checks-selftest` shows the project's own checks
failing on bad inputs.

    make r11-source

writes the 1.1 RTL and testbench into `build/r11`, a copy of `rtl/` and `tb/` with `eco/masks/source.patch` applied.
The 1.0 sources stay as frozen, and `eco/masks/design.json` names the 1.1 copy.

    make r12-source

writes the 1.2 RTL and testbench into `build/r12`, a copy of `rtl/` and `tb/` with `eco/masks/source.patch` and then
`eco/held/source.patch` applied, which `eco/held/design.json` names. `make r12-synth` synthesizes it, and
`make held-registers` compares its flip-flop names with those of the 1.1 synthesis: every 1.1 name is kept and
exactly one is added, `u_csr.output_held`.

    make signoff

builds release 1.2 from a clean checkout. It rebuilds release 1.0's databases first: placement, the clock tree,
routing, fill and GDS (`make backend`), the closure ECO (`make eco`) and its full sign-off, whose extraction feeds the
115 MHz ECO's two rounds (`make eco115`), and compares them by SHA-1 with release 1.0 (`make check-release-1.0`,
`eco/masks/release_1.0.sha1`). It rebuilds release 1.1's databases (`make r11-synth`, `make r11_base r11_eco115`) and
compares them with release 1.1 (`make check-release-1.1`, `eco/masks/release_1.1.sha1`). It synthesizes 1.2 and
compares its register names with 1.1's (`make r12-synth held-registers`), puts the spare fabric into both 1.1
revisions with a repair round (`make spares_base spares_eco115`), runs the sign-off checks that a metal change relies
on for each (`make signoff-spares_base signoff-spares_eco115`) and measures every register's distance to a spare flop
(`make spares-distance`). It then makes revision 1.2 in metal on each spares database (`make r12_base r12_eco115`),
runs the full sign-off of each (`make signoff-r12_base signoff-r12_eco115`) and the project's own scripts on both 1.2
databases (`make checks-r12_base checks-r12_eco115`: scan shift with the spare flops listed, four-state reset with the
new register, clock tree, strict antenna deck), draws the spare map (`make spares-images`) and builds the hand-off views
of both (`make views`). It fails at the end unless both spares checks end in SIGNOFF PARTIAL with nothing failed and
both 1.2 sign-off runs in SIGNOFF PASS. The stages that read a sign-off's extraction depend on a stamp of its content
without the date header (`scripts/content_stamp.py`), so that a second run in a built checkout does not redo them
because a sign-off wrote the same extraction again.

    make release-1.1

rebuilds release 1.1 as it was signed off: 1.0's and 1.1's databases with their SHA-1 compares, the full sign-off of
both 1.1 revisions, the project's own scripts on them, the pictures of the patched areas and their views.

    make release-1.0

rebuilds release 1.0 as it was signed off at commit 627399d: both revisions, the full sign-off of each round, the
project's own scripts on the base and the views of both.
