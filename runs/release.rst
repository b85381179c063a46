Release 1.0
===========

Release 1.0 is commit 627399d: both revisions built from a clean checkout by one ``make signoff`` and signed off
there, then run again with ``signoff run --release``.

The run
-------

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
-----

``make views``, in the same run, wrote the views of both revisions from their final databases into
``build/views/closure`` (the base) and ``build/views/eco115_r2`` (the 115 MHz revision): GDS, LEF abstract, gate-level
netlist, Liberty models at slow, typical and fast (each corner in a session of its own), SPEF at each corner from the
revision's own sign-off run, the SDC of modes func and shift standing alone, and the pin order file. The run printed
``views: pin order of eco115_r2 equals closure`` and ``pin_order: 120 south, 68 west, 135 north, 82 supply straps``.
doc/integration.rst describes them.

Release runs
------------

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
-----------------------------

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

Release 1.1 (not yet run)
-------------------------

Release 1.1 has not been built by one ``make signoff`` of a clean checkout. Its scripts were run stage by stage on
release 1.0's databases of the run above (runs/functional_eco.rst): both 1.1 revisions passed every sign-off check
but ``record``, which had no row for their configurations, and their figures were then recorded in
``runs/signoff.csv``. The project's own scripts passed on both 1.1 databases, the strict antenna deck found nothing in
either GDS (it had not been run on release 1.0 before, runs/antenna.rst), and the views of both were built and
checked. The clean-checkout run, its time and the ``--release`` runs of both 1.1 configurations are still to come.
