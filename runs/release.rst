Releases
========

Release 2.0 (in work)
---------------------

Release 2.0 has no release commit yet. Its plan, the analysis of 1.2 that chose it, and the passes of its layout
are in runs/power.rst. Its ``make signoff`` builds 2.0 only, and the earlier releases are rebuilt from their own
commits.

Staged build of the current flow from the one-go placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On 2026-12-27, in a second checkout with its own ``build/`` under ``/var/cache``, the one-go build's synthesis,
floorplan and placement were copied in and ``make backend`` and ``make eco`` of the current flow ran from there on 8
pinned threads (cores 7 to 14). Its changes against the one-go flow: the spare fabric chosen from the 2.0 placed
database (``make spares-fabric``: 33 clusters, 660 cells, every register within 432 um of a spare flop by the
generator's measure), the closure in seven rounds (four of repair, the tree round and two trim rounds), and every net
whose pins changed routed again in each round.

- Tree, routing and GDS: 04:25 after a start at 03:15 (tree 11 minutes, global route 25, detailed route 29; the
  global route's timing repair took 18 minutes where the one-go build's took 7). The spare fabric went in with no
  site taken and no spare moved. Base: setup -1.956 ns (157 endpoints), hold -0.464 ns by sign-off's slack check
  (the one-go base: -2.696 and -0.598 ns); ``make check-spare-distance`` on it: ``SPARE DISTANCE PASS: worst
  432.2 um, limit 450 um``.
- A first start of the rounds with the series-buffer step in them read -1.957 ns after round 1 and stopped in
  round 2 (signal 11 in the timer after a removal); an earlier one stopped in round 1's detailed route
  (``DRT-0206`` on joined nets that kept half of their old wire), which the routing of every net whose pins changed
  now prevents. The rounds were started again without the step at 05:47.

.. list-table:: Rounds of the staged build, each by sign-off's slack check on its own extraction
   :header-rows: 1

   * - Database
     - Setup (ns)
     - Hold (ns)
     - Clock check: insertion, skew (ns)
     - GDS written
   * - base
     - -1.956 (157 endpoints)
     - -0.464
     -
     - 04:25
   * - round 1
     - -0.325
     - -0.009
     -
     - 06:44 (57 minutes from 05:47, five detailed routes for antennas)
   * - round 2
     - +0.047
     - -0.025 (1 endpoint, ring write address)
     -
     - 07:05
   * - round 3
     - +0.047
     - +0.082
     -
     - 07:25
   * - round 4
     - +0.047
     - +0.082
     -
     - 07:39 (setup repair stopped at once on ``RSZ-0074``, sizing found nothing)
   * - round 5 (tree)
     - +0.060
     - +0.038
     - 2.675, 0.773
     - 07:59
   * - round 6 (first trim)
     - +0.251
     - +0.073
     - 2.600, 0.706 (earliest ``u_ref_ring.column_2``, latest ``blob_write_data``)
     - 08:17
   * - closure (second trim)
     - +0.155
     - +0.096
     - 2.602, 0.708 (fail; spare distance 432.2 um, pass)
     - 08:31

This is not the release run: the base's full sign-off, the 115 MHz rounds on this closure, the own scripts on both
revisions, the rehearsals and the views did not run on it in this session.

One-go build and sign-off of the 2.0 base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a new machine, with an empty ``build/`` under ``/var/cache``, ``make place``, ``make backend`` and ``make eco``
of the flow of 155184a built the base and the nine closure rounds in one go on 8 pinned threads, from 20:37 to 23:56
on 2026-12-26 (synthesis and placement 15 minutes, tree, routing and GDS 47, the rounds 2 hours 17; each round's
figures and time are in runs/power.rst). Then, from 23:59 to 01:00, ``signoff run signoff/elaenia_aoi.toml --record
-j 7`` on the closure database:

- ``SIGNOFF PASS elaenia_aoi: 30 passed; not applicable: frozen, rebuilt, levels, record``;
- setup +0.2722 ns and hold +0.0780 ns over every mode and corner, 37,550 timed endpoints;
- power 19.473 mW on the workload (goal at most 33.29 mW); DRC (54 minutes on 7 cores), LVS, antenna, IR drop and
  equivalence pass; faults 10 of 10 (13 more are planted only at a release); mutants 86.7%, coverage 99.5% lines
  and 97.7% branches.

The project's own scripts on the closure database: scan shift passes (8 chains, 6,098 flops, 32 spare flops off the
chains), four-state reset passes, the trunk rule passes (8 nets) with its selftest, the clock check fails on skew
(insertion 2.532 ns, skew 0.662 ns against 2.7 and 0.6 ns) and the spare distance fails (465.8 um against 450 um).
The views (``make views views-selftest views-release-1.2 REVISION_VARIANTS=closure``) pass: ``PIN ORDER PASS:
closure equals release 1.2`` and ``ABSTRACT PASS`` against 1.2's digest. The rehearsal (``make rehearsal_base
signoff-rehearsal_base``) changed the ID's minor revision on 8 spare gates and joined ``spare_c02_flop`` to a leaf of
the ungated tree, the core reset and a scan chain, routed its 28 changed nets in one router run with the 8 ruled
nets kept, and passed slack (+0.2722/+0.0780 ns), frozen with base layers (7 of 7), antenna and routing.

The 115 MHz revision from this closure (``make eco115``, two rounds, 00:01 to 00:46) does not pass:
``signoff run signoff/elaenia_aoi_eco.toml --record`` on round 2 fails slack at -0.728 ns (45 endpoints) while
every other check that had ended by the time of this record passed (frozen 6 of 6 among them). The cause is in
runs/power.rst. This is not the release run.

Staged sign-off of the 2.0 base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base configuration was signed off once in a staged run: the closure database of 1ed5c60's flow, built round by
round from copies of the round before, and ``signoff run signoff/elaenia_aoi.toml --record`` on it, from 17:16 to
17:46 on 2026-12-26 on 8 of the machine's 15 cores.

- ``SIGNOFF PASS elaenia_aoi: 30 passed; not applicable: frozen, rebuilt, levels, record`` (record not applicable
  because the run wrote the figures, 21efcba);
- setup +0.0488 ns and hold +0.0881 ns over every mode and corner, 37,546 timed endpoints;
- power 19.376 mW on the workload (goal at most 33.29 mW), DRC, LVS, antenna, IR drop and equivalence pass;
- faults 10 of 10 (13 more are planted only at a release), mutants and coverage as in the README.

This is not the release run. At the time of this staged run no make run had built the closure rounds in one go (see the one-go build above), no ``--release``
run has been made, and the 115 MHz revision, the rehearsal on 2.0 databases and the views are still to run. The
project's own clock check fails on this database (3.183 ns of insertion and 1.284 ns of skew against 2.7 and
0.6 ns), as does the spare distance (465.8 um against 450 um); scan shift (8 chains, 6,098 flops, 32 spare flops off
the chains), four-state reset and the trunk rule pass.

The metal-change rehearsal on a scratch copy of that closure database (``make rehearsal_base
signoff-rehearsal_base``, 76e3280) changed the ID's minor revision on 8 spare gates and joined ``spare_c02_flop``,
106 um from read data bit 12, to a leaf of the ungated tree 378 um away, the core reset and a scan chain. Its 28
changed nets were routed again in one router run, the 8 ruled trunk nets kept their rule, and the copy kept all
200,357 instances. Sign-off's slack (setup +0.0488 ns, hold +0.0882 ns, as on the closure database), frozen with the
base layers (7 of 7), antenna and routing checks passed (exit 0).

The views of the closure database (``make views-release-1.2 REVISION_VARIANTS=closure``) kept release 1.2's pin
order (``PIN ORDER PASS: closure equals release 1.2``), and their LEF abstract without antenna lines differs from
1.2's (``ABSTRACT FAIL``) in one value only: the obstruction on each of the six layers ends at x = 2483.665 um,
where 1.2's ends at 2484.145 um. The writer takes that edge from the layout's extent.

Rebuild of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

``make release-1.2`` ran once, from commit b978e63, which makes a worktree of 540321a under ``build/`` and runs that
commit's own ``make signoff`` there. It started at 07:53:34 on 2026-12-26 on the machine's 15 cores, shared with the
2.0 work, and its ``make signoff`` ended at 12:18:31 (4 hours 25 minutes) with exit 0:

- release 1.0's four databases ``OK`` against their list, and ``SIGNOFF PASS elaenia_aoi: 29 passed``;
- release 1.1's four databases ``OK``, and the 1.2 synthesis with every 1.1 register name and one added;
- both spares checks ``SIGNOFF PARTIAL ... 10 passed``, nothing failed, and ``SPARE DISTANCE PASS: worst 438.9 um``;
- ``SIGNOFF PASS elaenia_aoi_r12: 31 passed`` and ``SIGNOFF PASS elaenia_aoi_eco_r12: 31 passed``;
- the project's own scripts on both 1.2 databases: ``CLOCK TREE PASS`` at 2.264/0.517 ns and 2.276/0.530 ns,
  ``SCAN SHIFT PASS: 8 chains, 6073 flops, 31 spare flops``, ``RESET X PASS`` with the flag register, and the strict
  antenna deck at 0 items on both GDS;
- the views of both 1.2 revisions with their bad-input tests.

The worktree has no lock beside it, so sign-off reported ``lock`` as not applicable: 29 and 31 checks passed where
the clean run of 540321a counted 30 and 32. Every other figure equals that run's. The rebuild's 14 databases matched
the lists in ``releases/``: the eight of 1.0 and 1.1 by full SHA-1, and the six new ones of 1.2 by the eight-digit
prefixes that the clean run recorded (``14 databases compared, 0 failed``), and the changed list of
``tests/cases/release_changed.sha1`` was rejected (``FAILED``). The full SHA-1 of the six 1.2 databases is now
``releases/release_1.2.sha1``. The rebuild's pin order file is ``releases/release_1.2.pins``, and the SHA-1 of its
abstract without antenna lines, the same for both revisions, is ``releases/release_1.2_abstract.sha1``: 2.0's views
are held to both.

Release 1.2
-----------

Release 1.2 is commit 540321a: the spare fabric in both 1.1 revisions and specification revision 1.2
(``STATUS.OUTPUT_HELD``, ID minor revision 2) made in metal alone on those spares (runs/metal_eco.rst). One
``make signoff`` of a clean checkout of 540321a built it and ended in ``SIGNOFF PASS`` for both 1.2 revisions by
itself, since the staged run had recorded every figure beforehand; both 1.2 configurations then passed with
``signoff run --release`` on that run's databases, nothing rebuilt. The commits after 540321a change records and
documents only (README, ``runs/``, ``doc/``), no file that a build step reads.

The run
~~~~~~~

``make signoff`` ran as one command in a fresh clone of 540321a at ``/work/clean10``, with ``build/`` linked to an
empty folder under ``/var/cache`` and the specification's lock beside the checkout, on the machine's 15 cores, from
19:07:45 to 22:38:02 on 2026-12-25 (3 hours 30 minutes), and exited 0. Stage by stage, from the files' times:

- release 1.0: the base to GDS (19:38), the closure ECO (19:51), the base's full sign-off
  (``SIGNOFF PASS elaenia_aoi: 30 passed``, 20:20), both 115 MHz rounds (20:36, 20:49), and the four 1.0 databases
  ``OK`` against ``eco/masks/release_1.0.sha1`` (the selftest on a changed list printed ``FAILED`` as it must);
- release 1.1: the 1.1 synthesis, both patches (21:02), both repair rounds (21:10), and both 1.1 databases ``OK``
  against ``eco/masks/release_1.1.sha1`` (``af55b262`` base, ``702f5a06`` 115 MHz; its selftest printed
  ``FAILED`` on a changed list);
- the 1.2 synthesis and its register compare (``registers: 6072 before, 6073 after``, ``every name kept, 1 added``,
  ``u_csr.output_held``);
- the spare insertion of both revisions (21:22) and their repair rounds (21:30); the spares checks
  (``SIGNOFF PARTIAL elaenia_aoi_spares (not signed off): 10 passed`` and the same for ``elaenia_aoi_eco_spares``,
  nothing failed, 21:34); ``SPARE DISTANCE PASS: worst 438.9 um, limit 450 um`` on both spares databases;
- the metal change of both revisions (21:43) and their full sign-offs side by side, DRC with the kit's main and
  extra rules (22:19)::

    PASS  faults       10 of 10 items passed, 180 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS elaenia_aoi_r12: 32 passed; not applicable: rebuilt, levels
    PASS  faults       10 of 10 items passed, 182 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS elaenia_aoi_eco_r12: 32 passed; not applicable: rebuilt, levels

- the project's own scripts on both 1.2 databases, the spare map and the views of both 1.2 revisions (22:38).

Every database of the run has the SHA-1 of the staged run's (runs/metal_eco.rst), compared by hand after the run:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Database (``6_final.odb``)
     - Base
     - 115 MHz
   * - 1.1
     - ``af55b262``
     - ``702f5a06``
   * - spare insertion
     - ``cfadb733``
     - ``71998e7f``
   * - spares database (after its repair round)
     - ``fb3a6c70``
     - ``a096df4f``
   * - 1.2 (metal change)
     - ``6c2cf8b1``
     - ``b79e2678``

Figures of the run's sign-offs, from their ``figures`` lines, equal the recorded rows (``record`` passed): base
setup +0.24484 ns, hold +0.077048 ns, 39.173 mW, no cell changed by the metal stage (``metal_change=0``); 115 MHz
setup +0.054743 ns, hold +0.077409 ns, 40.966 mW, ``metal_change=0``, 2.39% of the closure database's cells changed
in all (``disturbed_share=0.023934``, goal 4%). The spares checks gave setup +0.24623 / hold +0.076376 ns (base) and
+0.054745 / +0.077342 ns (115 MHz), 576 spare cells counted by ``frozen`` (diodes are not counted there).

The project's own scripts on both 1.2 databases, in the same run::

    SCAN SHIFT PASS: 8 chains, 6073 flops, 31 spare flops                             (each revision)
    RESET X PASS: 10 control outputs and 1 registers of build/checks/scan/r12_base/scan_netlist.v  (and r12_eco115)
    CLOCK TREE PASS: insertion 2.264 ns (mean 1.997), skew 0.517 ns, limits 2.7 and 0.6 ns       (base)
    CLOCK TREE PASS: insertion 2.276 ns (mean 1.998), skew 0.530 ns, limits 2.7 and 0.6 ns       (115 MHz)
    Strict antenna check: 0 items over 31 rules                                        (each revision's GDS)
    check_views: 323 pins (27 unused inside the block) carry their antenna figures in elaenia_aoi.lef and their
      limits in 3 Liberty views                                                        (each revision)
    views: pin order of r12_eco115 equals r12_base

The views' bad-input tests printed their two ``ok`` lines. The 1.2 pin order file equals byte for byte that of the
1.1 views built in the staged checkout (whose 1.1 databases have the same SHA-1); the run itself builds no 1.1 view.

The release runs
~~~~~~~~~~~~~~~~

Both 1.2 configurations ran with ``--release`` on the clean run's databases, side by side on six cores each, from
22:29 to 22:47, nothing rebuilt in between. A release plants all 23 fault entries, the 13 of the 1.1 mask logic
included, and compares every figure with the recorded rows::

    PASS  drc          3 of 3 items passed, 710 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  faults       23 of 23 items passed, 238 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS elaenia_aoi_r12: 32 passed; not applicable: rebuilt, levels

    PASS  drc          3 of 3 items passed, 823 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  faults       23 of 23 items passed, 238 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS elaenia_aoi_eco_r12: 32 passed; not applicable: rebuilt, levels

Their figures lines equal those of the clean run's sign-offs above.

The release runs started while the make's last checks (the strict antenna deck and the views) were still running;
both read the finished 1.2 databases and wrote only their own folders.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Nothing failed in the clean run or in the release runs.
- The spares databases ran the checks that the metal change relies on (bench, frozen, structure, slack, clocks,
  electrical, placement, routing, antenna, goals), not a full sign-off: their DRC, LVS, power, IR drop, equivalence
  and gate-level simulation were not run. The 1.2 databases, whose base layers equal theirs, passed all of them.
- DRC at a release ran the kit's main rules only ("the kit's extra rules were not run: this is a release of over
  10,000 cells"); the full sign-offs inside ``make signoff`` ran the main and the extra rules, and both passed.
  Density was not checked ("density was not checked").
- LVS treats the three SRAM macros as black boxes (the kit's), and the extraction deck is nominal only (max and min
  RC are its capacitance times 1.12 and 0.88).
- Equivalence and the RTL compare run with ``scan_en = 0`` and ``test_mode = 0`` and leave the eight ``scan_out``
  ports uncompared.
- The reset input ``rst_n`` is listed with a reason as a crossing and not verified; mode shift only shifts the scan
  chains and was not searched for paths.
- Power comes from activity of a run without cell delays (no glitch power); IR drop is static with ideal supplies at
  the 410 feed points of each rail.
- Coverage and mutants bind by the design's own bench alone: 99.3% of lines, 97.7% of branches, 93.3% of all
  mutants and 95.0% of the control ones; mutants 15, 16 and 94 survive, each with its reason in tb/README.rst. Two
  hand-made mutants of the mask table cannot be seen at the ports and have no fault entry (tb/README.rst).
- The clock tree's nets carry no non-default rule since the spare insertion (runs/metal_eco.rst).
- The run rebuilt and compared release 1.0's and 1.1's databases by SHA-1 and signed off release 1.0's base again,
  but did not sign off 1.0's 115 MHz revision or the 1.1 revisions again, and built none of their views
  (``make release-1.0`` and ``make release-1.1`` do).
- The spare fabric's cluster list was not written again in this run: ``make spares-fabric`` needs the surveys of the
  1.1 databases on their own sign-off's extraction, which ``make signoff`` does not produce.

A second ``make signoff`` in the built checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To show that make now decides on content, a second ``make signoff`` ran as one command in the same checkout, with
nothing changed, from 22:49:05 to 00:04:27 (1 hour 15 minutes), and exited 0. The sign-off targets run every time,
so it signed off again (``SIGNOFF PASS elaenia_aoi: 30 passed``, both spares checks ``SIGNOFF PARTIAL ... 10
passed``, ``SIGNOFF PASS elaenia_aoi_r12: 32 passed`` and ``SIGNOFF PASS elaenia_aoi_eco_r12: 32 passed``) and ran
the project's checks, which read the databases (placement reports, scan shift, reset, clock tree, strict antenna
deck, the views' check). The base's sign-off wrote its extraction anew with a new date, and each stage that reads it
found its content stamp unchanged::

    content_stamp: build/stamps/signoff/full/parasitics/slow_1p08V_125C.spef.sha1 unchanged
    content_stamp: build/stamps/signoff/full/parasitics/fast_1p32V_m40C.spef.sha1 unchanged
    make[1]: Nothing to be done for 'r11_base'.
    make[1]: Nothing to be done for 'spares_base'.
    make[1]: Nothing to be done for 'r12_base'.
    content_stamp: build/views/work/r12_base/signoff_slow_1p08V_125C.sha1 unchanged      (and each corner, both revisions)

No layout stage ran: the list of the 61 databases under ``build/flow/results`` with their times was the same before
and after the run, and no file under ``build/flow/results`` or ``build/views`` is newer than its start. The SHA-1
compares of release 1.0's and 1.1's databases printed ``OK`` again. Before this run, the point rested only on
scratch copies of a built checkout with stubbed tools.


Release 1.1
-----------

Release 1.1 is commit 34cfa25. Its build was one ``make signoff`` of a clean checkout of a6eb087, whose files equal
34cfa25's but for ``runs/signoff.csv``, which no build step reads. That run rebuilt release 1.0's databases, applied
the functional ECO to both revisions and signed both off, and each sign-off passed every check but ``record``;
34cfa25 adds the missing record rows, and both 1.1 configurations then passed with ``signoff run --release`` on the
run's databases, nothing rebuilt.

The run
~~~~~~~

``make signoff`` ran as one command in a fresh clone of a6eb087 at ``/work/clean8``, with ``build/`` linked to an
empty folder under ``/var/cache``, on the machine's 15 cores (the flow's stages pinned to 8 threads), from 06:26 to
09:23 on 2026-12-25 (2 hours 57 minutes). In that time it:

- rebuilt release 1.0: the base to GDS and the closure ECO (07:18), the base's full sign-off
  (``SIGNOFF PASS elaenia_aoi: 30 passed``), the project's own scripts and their bad-input tests on the base, and both
  115 MHz rounds (08:20);
- compared the four 1.0 databases with ``eco/masks/release_1.0.sha1``: the routed base, the closure database and
  both 115 MHz rounds printed ``OK``, and the selftest on a changed list printed ``FAILED`` as it must;
- synthesized the 1.1 RTL of ``make r11-source``, matched the patch points and register names in the 1.0 and 1.1
  netlists, patched both revisions, ran sign-off's slack check on each patched database (base -0.0355 ns at 3
  endpoints, 115 MHz -0.0094 ns at 2, the same as the staged run of runs/functional_eco.rst), repaired, filled and
  wrote GDS (08:40);
- ran the full sign-off of both 1.1 configurations side by side, the project's own scripts on both 1.1 databases,
  the pictures of the patched areas, and the views of both 1.1 revisions with their bad-input tests.

Both 1.1 sign-offs in the run (``build/signoff_r11_base.log``, ``build/signoff_r11_eco115.log``) ended::

    FAIL  record       16 of 17 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints
    SIGNOFF FAIL elaenia_aoi_r11 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

    FAIL  record       17 of 18 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints
    SIGNOFF FAIL elaenia_aoi_eco_r11 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

and ``make`` ended with exit status 2 at its last line, which counts the ``SIGNOFF PASS`` verdicts. The rows that
a6eb087 recorded for the 1.1 configurations came from a run that left out ``constrained``, so they lacked
``timed_endpoints``. ``signoff run ... --only constrained,record --record`` on the run's databases wrote
``timed_endpoints=37124`` for each (34cfa25). Every other figure of both runs passed its record item, and both 1.1
databases have the SHA-1 of the staged run's (``af55b262`` base, ``702f5a06`` 115 MHz), as have their views' LEF,
Liberty, netlist and pin order files.

The project's own scripts on the 1.1 databases, in the same run::

    SCAN SHIFT PASS: 8 chains, 6072 flops                                            (each revision)
    RESET X PASS: 10 control outputs of build/checks/scan/r11_base/scan_netlist.v    (and r11_eco115)
    CLOCK TREE PASS: insertion 2.278 ns (mean 1.995), skew 0.538 ns, limits 2.7 and 0.6 ns    (base)
    CLOCK TREE PASS: insertion 2.293 ns (mean 1.995), skew 0.552 ns, limits 2.7 and 0.6 ns    (115 MHz)
    Strict antenna check: 0 items over 31 rules                                      (each revision's GDS)

Views, in the same run::

    lef_antenna: 323 pins, 178 inputs with gates and 27 without, gate area 0.1092 to 2.4716 um2 (median 0.1807), cumulative ratio 200 without a diode
    check_views: 323 pins (27 unused inside the block) carry their antenna figures in elaenia_aoi.lef and their limits in 3 Liberty views
    views: pin order of r11_eco115 equals r11_base

and the views' bad-input tests failed as they must (``input s_pix_tvalid has no ANTENNAGATEAREA``, ``output
m_def_tvalid has no max_capacitance``).

Release runs
~~~~~~~~~~~~

Both 1.1 configurations ran with ``--release`` at 34cfa25 in the same checkout on the run's databases, side by side on
cores 0-6 and 7-13, from 09:28 to 09:40. Nothing was rebuilt in between.

The base (``signoff run signoff/elaenia_aoi_r11.toml --release``):

.. code-block:: text

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  bench        15 of 15 items passed, 39 s
    PASS  placement    3 of 3 items passed, 64 s
    PASS  crossings    4 of 4 items passed, 73 s
    PASS  antenna      1 of 1 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 103 s
    PASS  grid         7 of 7 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 116 s
    PASS  parasitics   3 of 3 items passed, 134 s
    PASS  electrical   19 of 19 items passed, 138 s
    PASS  slack        42 of 42 items passed, 141 s
    PASS  corners      12 of 12 items passed, 141 s
    PASS  exceptions   3 of 3 items passed, 221 s
    PASS  constrained  19 of 19 items passed, 223 s
    PASS  clocks       13 of 13 items passed, 223 s
    PASS  sdc          20 of 20 items passed, 224 s
    PASS  frozen       6 of 6 items passed, 297 s
    PASS  macros       15 of 15 items passed, 353 s
    PASS  power        3 of 3 items passed, 368 s
    PASS  gatesim      24 of 24 items passed, 372 s
    PASS  routing      6 of 6 items passed, 399 s
    PASS  ir           2 of 2 items passed, 559 s
    PASS  lvs          12 of 12 items passed, 622 s
    PASS  drc          3 of 3 items passed, 641 s
    PASS  mutants      2 of 2 items passed, 642 s
    PASS  rtl          6 of 6 items passed, 683 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_tile_cycles=160 synth_cells=92051 die_area_um2=3.8621e+06 core_area_um2=3.7748e+06 cell_area_um2=8.9771e+05 wire_length_um=3.0196e+06 power_mw=39.151 period_ns=9.0909 setup_slack_ns=0.24152 hold_slack_ns=0.067479 timed_endpoints=37124 exceptions=5 excepted_endpoints=8 max_delays_ns=9.0909 die_aspect=1.6001 patch_share=0.0014207
    SIGNOFF PASS elaenia_aoi_r11: 31 passed; not applicable: rebuilt, levels, faults

The 115 MHz revision (``signoff run signoff/elaenia_aoi_eco_r11.toml --release``):

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  bench        15 of 15 items passed, 34 s
    PASS  antenna      1 of 1 items passed, 70 s
    PASS  placement    3 of 3 items passed, 75 s
    PASS  crossings    4 of 4 items passed, 79 s
    PASS  grid         7 of 7 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 105 s
    PASS  electrical   19 of 19 items passed, 110 s
    PASS  parasitics   3 of 3 items passed, 111 s
    PASS  slack        42 of 42 items passed, 116 s
    PASS  corners      12 of 12 items passed, 116 s
    PASS  macros       15 of 15 items passed, 147 s
    PASS  frozen       6 of 6 items passed, 179 s
    PASS  exceptions   3 of 3 items passed, 201 s
    PASS  clocks       13 of 13 items passed, 201 s
    PASS  constrained  19 of 19 items passed, 202 s
    PASS  sdc          20 of 20 items passed, 203 s
    PASS  power        3 of 3 items passed, 323 s
    PASS  gatesim      24 of 24 items passed, 361 s
    PASS  routing      6 of 6 items passed, 402 s
    PASS  ir           2 of 2 items passed, 519 s
    PASS  mutants      2 of 2 items passed, 519 s
    PASS  lvs          12 of 12 items passed, 616 s
    PASS  drc          3 of 3 items passed, 618 s
    PASS  rtl          6 of 6 items passed, 629 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_tile_cycles=160 synth_cells=92051 die_area_um2=3.8621e+06 core_area_um2=3.7748e+06 cell_area_um2=9.0353e+05 wire_length_um=3.026e+06 power_mw=40.941 period_ns=8.6957 setup_slack_ns=0.033709 hold_slack_ns=0.067462 timed_endpoints=37124 exceptions=5 excepted_endpoints=8 max_delays_ns=8.6957 die_aspect=1.6001 patch_share=0.001378 disturbed_share=0.012695
    SIGNOFF PASS elaenia_aoi_eco_r11: 31 passed; not applicable: rebuilt, levels, faults

Clean-checkout run of 8cb44e2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 8cb44e2 differs from 34cfa25 only in ``.ci/run`` and the records (README, ``runs/``), so its build is the
release's. One ``make signoff`` of a clean checkout of 8cb44e2, with ``build/`` an empty folder under ``/var/cache``
and the specification's lock beside the checkout, on 15 cores, exited 0 after 3 hours 22 minutes. In that run:

- release 1.0's base gave ``SIGNOFF PASS elaenia_aoi: 30 passed``, and its four databases printed ``OK`` against
  ``eco/masks/release_1.0.sha1``;
- both 1.1 configurations gave ``SIGNOFF PASS elaenia_aoi_r11: 31 passed`` and
  ``SIGNOFF PASS elaenia_aoi_eco_r11: 31 passed``, on databases with the SHA-1 given above (``af55b262`` base,
  ``702f5a06`` 115 MHz);
- the project's own scripts passed on both 1.1 databases: scan shift through 8 chains and 6,072 flops, the
  four-state reset, the clock tree at 2.278/0.538 ns (base) and 2.293/0.552 ns (115 MHz), and the strict antenna
  deck with 0 items on both GDS;
- every figure of the README's 1.1 table came out the same.

So release 1.1 now also has ``make``'s own verdict from one clean-checkout run of its build.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The first ``make signoff`` of a clean checkout ran at a6eb087, and both of its 1.1 sign-offs failed ``record`` (a
  figure missing from the recorded rows), so that run's own verdict lines are ``SIGNOFF FAIL``, and make exited 2.
  The ``--release`` runs at 34cfa25 on that run's databases passed, and the later clean-checkout run of 8cb44e2
  above passed as a whole.
- DRC at a release ran the kit's main rules only ("the kit's extra rules were not run: this is a release of over
  10,000 cells"); the sign-off runs inside ``make signoff`` ran the main and the extra rules, and both passed.
  Density was not checked ("density was not checked").
- LVS treats the three SRAM macros as black boxes (the kit's), and the extraction deck is nominal only (max and
  min RC are its capacitance times 1.12 and 0.88).
- Equivalence and the RTL compare run with ``scan_en = 0`` and ``test_mode = 0`` and leave the eight ``scan_out``
  ports uncompared; every other compare point was proved (6,072 registers against the 1.1 netlist, 6,114 against
  the 1.1 RTL).
- The reset input ``rst_n`` is listed with a reason as a crossing and not verified; mode shift only shifts the scan
  chains and was not searched for paths.
- Power comes from activity of a run without cell delays (no glitch power); IR drop is static with ideal supplies
  at the 410 feed points of each rail.
- Coverage and mutants bind at a release by the design's own bench alone: 99.3% of lines, 97.7% of branches, 28 of
  30 mutants (one more proved equivalent, mutant 23) and 19 of 20 in control. The four mask runs, an extra bench,
  count in the sign-off runs but not here; the default draw picked no mutant of the new logic
  (runs/functional_eco.rst). Mutants 15, 16 and 94 survive, each with its reason in tb/README.rst.
- The router's checker skips some LEF58_ENCLOSURE rules, and nets with a non-default rule were held to the LEF's
  spacing.
- The run rebuilt release 1.0's databases and signed off its base again (``SIGNOFF PASS elaenia_aoi: 30 passed``),
  but not its 115 MHz revision, whose databases it compared by SHA-1 only; release 1.0's views were not built in it.

A second ``make signoff`` in the same checkout at 34cfa25, started at 09:41 to give make's own verdict on the built
databases, was stopped at 10:23: it re-ran the base's full sign-off (``SIGNOFF PASS elaenia_aoi: 30 passed``), whose
target always runs and writes its extraction anew, and the 115 MHz rounds, which depend on that extraction by date,
began to rebuild. Its verdict is not part of this record. In a clean checkout this does not arise, but in a built one
make redoes stages on dates, not on content (listed as open in the README).

The test command of the README (``.ci/run``, which calls ``make test``) ran on a clean clone of 1d20f24 with an
empty HOME and the system's PATH alone (its Python 3.13 refuses pip installs, so ``.ci/run`` took pytest from the
distribution) and exited 0 in 12 minutes 48 seconds.

Release 1.0
-----------

Release 1.0 is commit 627399d: both revisions built from a clean checkout by one ``make signoff`` and signed off
there, then run again with ``signoff run --release``.

The run
~~~~~~~

``make signoff`` ran as one command in a fresh clone of 627399d at ``/work/clean6``, with ``build/`` linked to an
empty folder under ``/var/cache``, on the machine's 15 cores (the flow's stages pinned to 8 threads), from 18:06 to
20:47 (2 hours 41 minutes). It built the base to GDS, the closure ECO, the base's full sign-off and the project's own
scripts, the base's timing at 8.696 ns, both 115 MHz rounds and the sign-off of each, and the views of both
revisions, and it ended with make's exit status 0.

The base at 110 MHz (``build/signoff_full.log``):

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 22 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  placement    3 of 3 items passed, 27 s
    PASS  antenna      1 of 1 items passed, 47 s
    PASS  crossings    4 of 4 items passed, 69 s
    PASS  grid         7 of 7 items passed, 73 s
    PASS  coverage     3 of 3 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 90 s
    PASS  parasitics   3 of 3 items passed, 94 s
    PASS  electrical   19 of 19 items passed, 95 s
    PASS  slack        42 of 42 items passed, 99 s
    PASS  corners      12 of 12 items passed, 100 s
    PASS  macros       15 of 15 items passed, 115 s
    PASS  exceptions   3 of 3 items passed, 180 s
    PASS  constrained  19 of 19 items passed, 181 s
    PASS  clocks       13 of 13 items passed, 181 s
    PASS  sdc          20 of 20 items passed, 181 s
    PASS  gatesim      24 of 24 items passed, 345 s
    PASS  power        3 of 3 items passed, 379 s
    PASS  routing      6 of 6 items passed, 407 s
    PASS  mutants      2 of 2 items passed, 486 s
    PASS  ir           2 of 2 items passed, 584 s
    PASS  rtl          7 of 7 items passed, 617 s
    PASS  lvs          12 of 12 items passed, 707 s
    PASS  drc          3 of 3 items passed, 2104 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_tile_cycles=160 synth_cells=91163 die_area_um2=3.8621e+06 core_area_um2=3.7748e+06 cell_area_um2=8.9559e+05 wire_length_um=2.9849e+06 power_mw=39.028 period_ns=9.0909 setup_slack_ns=0.000151 hold_slack_ns=0.006109 timed_endpoints=37016 exceptions=5 excepted_endpoints=8 max_delays_ns=9.0909 die_aspect=1.6001
    SIGNOFF PASS elaenia_aoi: 30 passed; not applicable: frozen, rebuilt, levels, faults

The 115 MHz revision, round 2 (``build/signoff_eco115.log``):

.. code-block:: text

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 18 s
    PASS  bench        15 of 15 items passed, 24 s
    PASS  placement    3 of 3 items passed, 47 s
    PASS  antenna      1 of 1 items passed, 50 s
    PASS  grid         7 of 7 items passed, 67 s
    PASS  crossings    4 of 4 items passed, 71 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  parasitics   3 of 3 items passed, 90 s
    PASS  electrical   19 of 19 items passed, 92 s
    PASS  corners      12 of 12 items passed, 93 s
    PASS  slack        42 of 42 items passed, 93 s
    PASS  coverage     3 of 3 items passed, 104 s
    PASS  macros       15 of 15 items passed, 126 s
    PASS  constrained  19 of 19 items passed, 162 s
    PASS  clocks       13 of 13 items passed, 162 s
    PASS  exceptions   3 of 3 items passed, 162 s
    PASS  sdc          20 of 20 items passed, 162 s
    PASS  frozen       6 of 6 items passed, 167 s
    PASS  gatesim      24 of 24 items passed, 350 s
    PASS  power        3 of 3 items passed, 352 s
    PASS  routing      6 of 6 items passed, 382 s
    PASS  mutants      2 of 2 items passed, 443 s
    PASS  ir           2 of 2 items passed, 496 s
    PASS  rtl          7 of 7 items passed, 537 s
    PASS  lvs          12 of 12 items passed, 608 s
    PASS  drc          3 of 3 items passed, 1677 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_tile_cycles=160 synth_cells=91163 die_area_um2=3.8621e+06 core_area_um2=3.7748e+06 cell_area_um2=9.0141e+05 wire_length_um=2.9913e+06 power_mw=40.812 period_ns=8.6957 setup_slack_ns=0.01501 hold_slack_ns=0.066108 timed_endpoints=37016 exceptions=5 excepted_endpoints=8 max_delays_ns=8.6957 die_aspect=1.6001 disturbed_share=0.011311
    SIGNOFF PASS elaenia_aoi_eco: 31 passed; not applicable: rebuilt, levels, faults

The project's own scripts on the base's closure database, in the same run::

    check_floorplan: every floorplan and scan target met
    RESET X PASS: 10 control outputs of build/flow/results/ihp-sg13g2/elaenia_aoi/base/1_2_yosys.v
    SCAN SHIFT PASS: 8 chains, 6054 flops
    CLOCK TREE PASS: insertion 2.306 ns (mean 1.996), skew 0.565 ns, limits 2.7 and 0.6 ns

``make checks-selftest`` in the same run showed each of the project's checks failing on its bad input. Round 1's
own sign-off (``make signoff-eco115_r1``) is no sign-off of a revision, and it failed as an intermediate round must::

    fail setup/func/slow_1p08V_125C: -0.20967 ns (at least 0), u_labeler.commit_end$_DFF_PN0_/Q to u_labeler.blob_write_data[41]$_DFFE_PN0P_/D; 20 of 12570 endpoints miss, by 1.06 ns in all
    fail disturbed_share: 0.0051034, recorded as 0.011311 (within 0.000226)
    fail setup_slack_ns: -0.20967, recorded as 0.01501 (within 0.174)
    SIGNOFF FAIL elaenia_aoi_eco (not signed off): 29 passed; failed: slack, record; not applicable: rebuilt, levels, faults

Views
~~~~~

``make views``, in the same run, wrote the views of both revisions from their final databases into
``build/views/closure`` (the base) and ``build/views/eco115_r2`` (the 115 MHz revision): GDS, LEF abstract, gate-level
netlist, Liberty models at slow, typical and fast (each corner in a session of its own), SPEF at each corner from the
revision's own sign-off run, the SDC of modes func and shift standing alone, and the pin order file. The run printed
``views: pin order of eco115_r2 equals closure`` and ``pin_order: 120 south, 68 west, 135 north, 82 supply straps``.
doc/integration.rst describes them.

Release runs
~~~~~~~~~~~~

Both configurations ran with ``--release`` in the same checkout on the run's databases, each with its own ``--out``
on cores that the run left free: the base from 19:45 to 19:58, once the run's base sign-off had passed, and the
115 MHz revision from 20:17 to 20:32, once round 2's database was written (the run's own sign-off of round 2 ran
beside it and passed at 20:43). Nothing was rebuilt in between.

The base (``signoff run signoff/elaenia_aoi.toml --release``):

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  antenna      1 of 1 items passed, 52 s
    PASS  placement    3 of 3 items passed, 64 s
    PASS  crossings    4 of 4 items passed, 77 s
    PASS  grid         7 of 7 items passed, 87 s
    PASS  bench        15 of 15 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  coverage     3 of 3 items passed, 128 s
    PASS  electrical   19 of 19 items passed, 129 s
    PASS  parasitics   3 of 3 items passed, 133 s
    PASS  slack        42 of 42 items passed, 143 s
    PASS  corners      12 of 12 items passed, 145 s
    PASS  constrained  19 of 19 items passed, 257 s
    PASS  exceptions   3 of 3 items passed, 259 s
    PASS  clocks       13 of 13 items passed, 263 s
    PASS  sdc          20 of 20 items passed, 273 s
    PASS  macros       15 of 15 items passed, 364 s
    PASS  power        3 of 3 items passed, 373 s
    PASS  gatesim      24 of 24 items passed, 397 s
    PASS  routing      6 of 6 items passed, 404 s
    PASS  ir           2 of 2 items passed, 608 s
    PASS  drc          3 of 3 items passed, 635 s
    PASS  lvs          12 of 12 items passed, 666 s
    PASS  mutants      2 of 2 items passed, 713 s
    PASS  rtl          7 of 7 items passed, 773 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_tile_cycles=160 synth_cells=91163 die_area_um2=3.8621e+06 core_area_um2=3.7748e+06 cell_area_um2=8.9559e+05 wire_length_um=2.9849e+06 power_mw=39.028 period_ns=9.0909 setup_slack_ns=0.000151 hold_slack_ns=0.006109 timed_endpoints=37016 exceptions=5 excepted_endpoints=8 max_delays_ns=9.0909 die_aspect=1.6001
    SIGNOFF PASS elaenia_aoi: 30 passed; not applicable: frozen, rebuilt, levels, faults

The 115 MHz revision (``signoff run signoff/elaenia_aoi_eco.toml --release``):

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  bench        15 of 15 items passed, 43 s
    PASS  placement    3 of 3 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 103 s
    PASS  crossings    4 of 4 items passed, 107 s
    PASS  parasitics   3 of 3 items passed, 127 s
    PASS  electrical   19 of 19 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  corners      12 of 12 items passed, 130 s
    PASS  slack        42 of 42 items passed, 132 s
    PASS  antenna      1 of 1 items passed, 139 s
    PASS  grid         7 of 7 items passed, 150 s
    PASS  frozen       6 of 6 items passed, 237 s
    PASS  clocks       13 of 13 items passed, 267 s
    PASS  exceptions   3 of 3 items passed, 267 s
    PASS  constrained  19 of 19 items passed, 267 s
    PASS  sdc          20 of 20 items passed, 268 s
    PASS  gatesim      24 of 24 items passed, 470 s
    PASS  power        3 of 3 items passed, 478 s
    PASS  macros       15 of 15 items passed, 480 s
    PASS  routing      6 of 6 items passed, 520 s
    PASS  ir           2 of 2 items passed, 773 s
    PASS  lvs          12 of 12 items passed, 824 s
    PASS  mutants      2 of 2 items passed, 851 s
    PASS  drc          3 of 3 items passed, 856 s
    PASS  rtl          7 of 7 items passed, 888 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_tile_cycles=160 synth_cells=91163 die_area_um2=3.8621e+06 core_area_um2=3.7748e+06 cell_area_um2=9.0141e+05 wire_length_um=2.9913e+06 power_mw=40.812 period_ns=8.6957 setup_slack_ns=0.01501 hold_slack_ns=0.066108 timed_endpoints=37016 exceptions=5 excepted_endpoints=8 max_delays_ns=8.6957 die_aspect=1.6001 disturbed_share=0.011311
    SIGNOFF PASS elaenia_aoi_eco: 31 passed; not applicable: rebuilt, levels, faults

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing failed in the three runs that judge a revision (the base's and round 2's sign-off in the run, and both
release runs). What they left out or estimated, from their notes (the same in the base's and the revision's runs
unless named):

- DRC at a release ran the kit's main rules only ("the kit's extra rules were not run: this is a release of over
  10,000 cells"); the sign-off runs inside ``make signoff`` ran the main and the extra rules, and both passed.
  Density was not checked ("density was not checked").
- LVS treats the three SRAM macros as black boxes (the kit's), and the extraction deck is nominal only (max and
  min RC are its capacitance times 1.12 and 0.88).
- Equivalence compares with ``scan_en = 0`` and ``test_mode = 0``, leaves the eight ``scan_out`` ports uncompared,
  and 7 of 20,838 compare points (``u_labeler.runs_left``) rest on 20,000 random cycles, not a proof.
- The reset input ``rst_n`` is listed with a reason as a crossing and not verified; mode shift only shifts the scan
  chains and was not searched for paths.
- Power comes from activity of a run without cell delays (no glitch power); IR drop is static with ideal supplies
  at the 410 feed points of each rail.
- Mutants 15, 16, 23 and 94 survive, each with the reason in tb/README.rst.
- The router's checker skips some LEF58_ENCLOSURE rules, and nets with a non-default rule were held to the LEF's
  spacing.
- The stricter antenna deck that the flow's notes give for hardened blocks was not run; the block holds no hardened
  block, and sign-off's antenna check passed.
- Round 1's own sign-off is an intermediate round's and fails slack and record, as it must.

The README's figures were compared with these runs' reports: every figure in its table is one of the run's.

The test command of the README (``.ci/run``, which calls ``make test``) ran on a clean clone of commit 7447343 with an
empty HOME and exited 0 in about 13 minutes.
