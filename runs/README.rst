Runs
====

Every run that decided something is listed here with its commit, the stage it reached and its figures. Timing is at the
slow corner (1.08 V, 125 C) in mode func, with 5% OCV derates and 0.25 ns of setup uncertainty. Before the clock tree
the clocks are ideal, so hold figures there are not meaningful. Area is standard-cell area without buffers and ties at
synthesis, and placed cell area after placement. Records of single runs are in the files named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 9 9 9 10 7 12 8

   * - Run
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - search range
     - 1096492
     - synthesis (Yosys alone)
     -
     -
     -
     -
     -
     - 632,633 um2 at R = 2
     - search_range.rst
   * - placement
     - 6b4e6ae
     - detailed placement
     - -1.307
     - -788.9
     - ideal
     - 1,138 (estimate at placement)
     - not run
     - 778,621 um2 placed
     - placement.rst
   * - placement after the timing fix
     - 0b7cf5a
     - detailed placement
     - -0.047
     - -0.134
     - ideal
     - 0 (estimate at placement)
     - not run
     - 629,448 um2 synthesized
     - placement.rst
   * - clock tree and global route
     - 24b9bd4
     - global route, stopped
     - -1.449
     - -894
     - +0.078 (fast)
     - 754 to 50,121, not converged
     - not run
     -
     - clock_tree.rst
   * - planned clock trunk
     - 24a10a8
     - clock tree (estimate)
     - +0.361
     - 0
     - +0.080 (fast)
     -
     -
     -
     - clock_tree.rst
   * - routed base, full sign-off
     - 6d4aa63
     - GDS, sign-off
     - -2.644
     - -67.12
     - -0.048 (fast)
     - 0
     - 0
     - 882,042 um2 placed
     - routing.rst
   * - closure ECO, one round, all nets rerouted
     - uncommitted
     - GDS, sign-off
     - -0.123
     - -0.466
     - +0.034
     - 0
     - 53,594 (mostly Min_Area)
     - 884,097 um2 placed
     - routing.rst
   * - closure ECO, two rounds
     - uncommitted
     - GDS, sign-off stopped
     - -0.641
     - -60.96
     - -0.046 (fast)
     - 0
     - not run
     -
     - routing.rst
   * - closure ECO, changed nets only
     - uncommitted
     - GDS, sign-off stopped
     - -0.135
     - -0.511
     - -0.050 (fast)
     - 0
     - not run
     -
     - routing.rst
   * - closure ECO, long nets buffered at the driver
     - ae48301
     - GDS, full sign-off
     - -0.149
     - -0.273
     - +0.060 (fast)
     - 0
     - 0
     - 892,982 um2 placed
     - routing.rst
   * - closure ECO, long nets buffered by their loads
     - 2d5705f
     - GDS, full sign-off
     - -0.023
     - -0.033
     - +0.057 (fast)
     - 0
     - 0
     - 893,098 um2 placed
     - routing.rst
   * - floorplan revision, fences in the global placer
     - uncommitted
     - global placement, stopped
     -
     -
     -
     -
     - not run
     -
     - closure.rst
   * - floorplan revision, channels closed at one end
     - e41a8b7
     - global route, stopped
     - +0.055 (after the tree)
     - 0
     - +0.063 (fast)
     - 15,272 to 39,493, not converged
     - not run
     -
     - closure.rst
   * - floorplan revision, channels open at both ends
     - uncommitted
     - global route, stopped
     - -0.612 (after the tree)
     - -11.36
     - +0.079 (fast)
     - 2,026 to 2,503, not converged
     - not run
     -
     - closure.rst
   * - make signoff from a clean checkout, closure ECO
     - 77d13a4
     - GDS, full sign-off
     - -0.092
     - -0.092
     - +0.041 (fast)
     - 0
     - 0
     - 892,737 um2 placed
     - closure.rst
   * - the same database timed at 8.696 ns
     - 77d13a4
     - timing only
     - -0.487
     - -10.63
     - +0.041 (fast)
     -
     -
     -
     - closure.rst
   * - 115 MHz ECO, round 1
     - 77d13a4
     - GDS, full sign-off at 8.696 ns
     - -0.148
     - -0.968
     - +0.064 (fast)
     - 0
     - 0
     - 895,934 um2 placed
     - eco.rst
   * - 115 MHz ECO, round 2 (trial, after the RSZ-0074 fix)
     - 7c317cc + fix
     - GDS, sign-off slack, electrical, clocks, frozen only
     - -0.102
     - -0.136
     - +0.065 (fast)
     -
     - not run
     -
     - eco.rst
   * - closure ECO on sign-off's parasitics (trial on the 77d13a4 base)
     - 7c317cc + ECO change
     - GDS, sign-off slack, electrical, clocks only
     - +0.0002
     - 0
     - +0.006 (slow)
     -
     - not run
     -
     - closure.rst
   * - closure ECO on sign-off's parasitics, from the 77d13a4 routed base
     - 331f150
     - GDS, full sign-off: SIGNOFF PASS
     - +0.0002
     - 0
     - +0.006 (slow), +0.048 (fast)
     - 0
     - 0
     - 895,590 um2 placed
     - closure.rst
   * - the same database timed at 8.696 ns
     - 331f150
     - timing only
     - -0.395
     - -4.343
     - +0.048 (fast)
     -
     -
     -
     - closure.rst
   * - 115 MHz ECO, round 1 on the signed-off base
     - 331f150
     - GDS, full sign-off at 8.696 ns
     - -0.210
     - -1.06
     - +0.066 (fast)
     - 0
     - see eco.rst
     -
     - eco.rst
   * - 115 MHz ECO, round 2 on round 1 (worse: rebuffer chain)
     - 331f150
     - GDS, full sign-off at 8.696 ns
     - -1.062
     - -6.99
     - see eco.rst
     - 0
     - see eco.rst
     -
     - eco.rst
   * - 115 MHz ECO, round 2 with rebuffer chains removed, on 331f150's round 1 (trial)
     - 627399d (script); 331f150 databases
     - GDS, sign-off slack, lvs, and the recording run (13 checks)
     - +0.015
     - 0
     - +0.066 (fast)
     -
     - not run
     - 901,414 um2 placed
     - eco.rst
   * - 115 MHz ECO, round 1 with rebuffer chains removed (trial, not adopted)
     - 627399d draft
     - GDS, full sign-off stopped in drc
     - -0.007
     - -0.007
     - +0.066 (fast)
     -
     - stopped
     -
     - eco.rst
   * - 115 MHz ECO, round 2 by sizing alone on that round 1 (trial, not adopted)
     - 627399d draft
     - GDS, sign-off slack only
     - -0.172
     - -0.172
     - +0.069 (fast)
     -
     - not run
     -
     - eco.rst
   * - ``make signoff`` from a clean checkout: the base at 110 MHz
     - 627399d
     - GDS, full sign-off: SIGNOFF PASS; own scripts pass
     - +0.0002
     - 0
     - +0.006 (slow), +0.048 (fast)
     - 0
     - 0
     - 895,590 um2 placed
     - closure.rst, release.rst
   * - ``make signoff`` from a clean checkout: 115 MHz round 1
     - 627399d
     - GDS, full sign-off at 8.696 ns
     - -0.210
     - -1.06
     - +0.066 (fast)
     - 0
     - 0
     -
     - eco.rst, release.rst
   * - ``make signoff`` from a clean checkout: 115 MHz round 2, the revision
     - 627399d
     - GDS, full sign-off at 8.696 ns: SIGNOFF PASS
     - +0.015
     - 0
     - +0.066 (fast)
     - 0
     - 0
     - 901,414 um2 placed
     - eco.rst, release.rst
   * - strict antenna deck on both release 1.0 GDS
     - 627399d databases
     - GDS, antenna deck only
     -
     -
     -
     -
     - base 0, 115 MHz 8 gates over Ant.b
     -
     - antenna.rst
   * - 1.1 patch, base (staged)
     - bbc6a7d
     - patch, slack sign-off
     - -0.0355
     - -0.046
     - +0.005
     - -
     - not run
     - -
     - functional_eco.rst
   * - 1.1 patch, 115 MHz (staged)
     - bbc6a7d
     - patch, slack sign-off
     - -0.0094
     - -0.011
     - +0.068
     - -
     - not run
     - -
     - functional_eco.rst
   * - 1.1 base (staged)
     - bbc6a7d
     - repair round, full sign-off
     - +0.2415
     - 0
     - +0.067
     - -
     - 0
     - 897,710 um2 placed
     - functional_eco.rst
   * - 1.1 115 MHz (staged)
     - bbc6a7d
     - repair round, full sign-off
     - +0.0337
     - 0
     - +0.067
     - -
     - 0
     - 903,530 um2 placed
     - functional_eco.rst
   * - strict antenna deck on both 1.1 GDS
     - bbc6a7d
     - GDS, antenna deck only
     -
     -
     -
     -
     - 0 on both
     -
     - antenna.rst, functional_eco.rst
   * - release 1.1: ``make signoff`` of a clean checkout, base
     - a6eb087
     - 1.0 rebuilt (SHA-1 equal), patch, repair, full sign-off (failed record only)
     - +0.2415
     - 0
     - +0.067
     - -
     - 0
     - 897,714 um2 placed
     - release.rst
   * - release 1.1: ``make signoff`` of a clean checkout, 115 MHz
     - a6eb087
     - 1.0 rebuilt (SHA-1 equal), patch, repair, full sign-off (failed record only)
     - +0.0337
     - 0
     - +0.067
     - -
     - 0
     - 903,533 um2 placed
     - release.rst
   * - release 1.1: ``--release``, base and 115 MHz
     - 34cfa25
     - SIGNOFF PASS, both, on the clean run's databases
     - +0.2415, +0.0337
     - 0
     - +0.067, +0.067
     - -
     - 0
     - as above
     - release.rst
   * - release 1.1: ``make signoff`` of a clean checkout, both
     - 8cb44e2
     - 1.0 and 1.1 rebuilt, full sign-off of both 1.1 revisions, exit 0 in 3 h 22 min
     - +0.2415, +0.0337
     - 0
     - +0.067, +0.067
     - -
     - 0
     - as above
     - release.rst
   * - spares, first insertion (tie nets only), 115 MHz
     - 34c2786
     - insertion and sign-off's slack check; the router rerouted all 318 clock nets with their rule
     - -0.173
     -
     - -0.098
     - -
     - -
     -
     - metal_eco.rst
   * - spares databases (clock nets without their rule), base and 115 MHz
     - d4533f4
     - insertion, repair round, sign-off's checks for the metal change (10 passed each)
     - +0.2462, +0.0547
     - 0
     - +0.076, +0.077
     - -
     - 0
     - 904,860 and 910,680 um2 placed
     - metal_eco.rst
   * - revision 1.2 in metal, base and 115 MHz
     - d4533f4
     - metal change on spares, full sign-off (SIGNOFF PASS, both)
     - +0.2448, +0.0547
     - 0
     - +0.077, +0.077
     - -
     - 0
     - 904,863 and 910,680 um2 placed
     - metal_eco.rst
   * - release 1.2: ``make signoff`` of a clean checkout, both
     - 540321a
     - 1.0 and 1.1 rebuilt (SHA-1 equal), spares, metal change, full sign-off of both 1.2 revisions (SIGNOFF PASS,
       both), exit 0 in 3 h 30 min
     - +0.2448, +0.0547
     - 0
     - +0.077, +0.077
     - -
     - 0
     - 904,863 and 910,680 um2 placed
     - release.rst
   * - release 1.2: ``--release``, base and 115 MHz
     - 540321a
     - SIGNOFF PASS, both, on the clean run's databases (faults 23 of 23)
     - +0.2448, +0.0547
     - 0
     - +0.077, +0.077
     - -
     - 0
     - as above
     - release.rst
   * - 2.0 trial: release 1.0's placement with the tree sized by load and the spare fabric ahead of it
     - 1aae1b1 (flow), 1.0 netlist
     - GDS, ``signoff run --only power`` (39.157 mW for the 1.0 base without them)
     - -
     - -
     - -
     - -
     - not run
     - 31.635 mW
     - power.rst
   * - 2.0 base, first pass
     - 3f492e2 (RTL), 517dcd7 to 1e2905c (flow)
     - synthesis 6,098 flops and 139 gates; placement (flow constraints -0.083 ns); tree +0.296 ns setup, +0.080 ns
       hold; global route with 80 tracks of overflow at the blob channel's mouth, detailed routing not reached by the
       end of the session
     - -0.083 at placement
     - -0.169
     - +0.080 after the tree
     - 80 (global route)
     - not run
     - 36,637 logic cells, 575,466 um2 at synthesis
     - power.rst
   * - 2.0 base, second pass (gates off the channels' trunk buffers)
     - 3199ad8
     - tree +0.230 ns setup, +0.080 ns hold; global route with 56 tracks of overflow at the blob channel's mouth, its
       incremental reroute after repair unfinished after 20 minutes
     - +0.230 after the tree
     - 0.000
     - +0.080 after the tree
     - 56 (global route)
     - not run
     - as above
     - power.rst
   * - 2.0 base, fourth pass (no Metal3 reserve in the global route)
     - 65d03d6
     - global route without overflow in 17 minutes (-0.260 ns by its estimate), detailed route to 0 violations, GDS;
       sign-off before the closure ECO, ``signoff run --only power`` 19.337 mW
     - -2.696
     - -
     - -0.598
     - 0
     - 0 (router)
     - 19.337 mW
     - power.rst
   * - 2.0 closure, seven rounds
     - 1ed5c60 (flow)
     - ``signoff run --only slack,electrical,clocks,power`` after each round; the last passes all four
     - +0.049
     - 0
     - +0.088
     - -
     - -
     - 19.376 mW
     - power.rst
   * - 2.0 one-go build: base and nine closure rounds from an empty build/
     - 155184a (flow)
     - ``make place backend eco`` in 3 h 19 min; full ``signoff run --record`` on the closure database:
       ``SIGNOFF PASS elaenia_aoi: 30 passed``; clock check 2.532 ns insertion, 0.662 ns skew (fail)
     - +0.272
     - 0
     - +0.078
     - 0
     - 0
     - 19.473 mW
     - power.rst, release.rst
   * - 2.0 at 115 MHz, two ECO rounds from the one-go closure
     - 155184a
     - ``make eco115``; round 1 -0.809 ns by its slack check, round 2 -0.728 ns (45 endpoints) at its full sign-off
     - -0.728
     - -8.615
     - hold met
     - -
     - -
     - -
     - power.rst, release.rst
   * - 2.0 staged build of the current flow from the one-go placement (33 spare clusters, seven closure rounds)
     - 6f7193b
     - ``make backend eco`` in a second checkout; base -1.956 ns, spare distance 432.2 um (pass); rounds by the slack
       check in release.rst; closure +0.155/+0.096 ns by the slack check, clock check 2.602 ns insertion and 0.708 ns skew (fail), spare distance 432.2 um (pass); no full sign-off
     - +0.155
     - -
     - +0.096
     - 0
     - -
     - -
     - release.rst
   * - 2.0 at 115 MHz, sizing rounds staged on the one-go closure (trial of the committed rounds)
     - 6d0dcb1, third round 6e77ad3
     - sizing alone: -0.084 ns (12 endpoints); series buffers and sizing: -0.034 ns (2), then from that -0.024 ns (2);
       each by ``signoff run --only slack``; 0.14% and 0.01% of cells changed; full sign-off of the third: 30 passed,
       slack and record failed, 20.357 mW, disturbed share 0.11%
     - -0.024
     - -0.047
     - +0.078
     - -
     - -
     - -
     - power.rst
   * - Reset arcs check on the routed base of the current RTL, before the closure rounds
     - df069ca
     - ``make check-reset-arcs`` with sign-off's slack-only extraction, at 110 MHz and at 8.6957 ns; fail at slow
       (control reset to ``pix_rx``, core reset to ``s_csr_rdata``), pass at typical and fast; WNS at 8.6957 ns
       -4.549 ns
     - -4.154
     - -
     - +1.033 (fast)
     - -
     - -
     - -
     - reset_arcs.rst
   * - repairs of revision 1.2, function checks and the before-and-after runs
     - 33cd853
     - testbench of the repairs on the old RTL: ``dense_runs``, ``line_errors``, ``mask_restarts`` and ``cut_frames``
       fail; on the repaired RTL all 23 runs pass at R = 2 and R = 4; mutants 86.7%/95.0%, faults 22 of 22
     - -
     - -
     - -
     - -
     - -
     - 46,276 cells at synthesis
     - repairs.rst
   * - reset arcs check with the reset masks
     - 33cd853
     - no path across the resets with the masks held, on the placed database and on the routed closure, where one slow
       SRAM address net reads -0.836 ns at slow (+3.063 typical, +5.040 fast)
     - -0.836
     - -
     - +2.698
     - -
     - -
     - -
     - reset_arcs.rst
   * - 2.0 clean ``make signoff`` of the repaired RTL (34 spare clusters, seven closure rounds), stopped with the session
     - 33cd853
     - base -2.980/-0.178 ns; closure -0.625/+0.042 ns, clock check 2.952 ns insertion and 0.935 ns skew (fail), spare
       distance 433.3 um (pass); full sign-off 28 passed, failed slack, electrical (2.388 ns slew on ``B_ADDR[5]``) and
       record, 20.477 mW; 115 MHz rounds -0.867 and -0.899 ns
     - -0.625
     - -33.69
     - +0.042
     - -
     - 0
     - 882,288 um2
     - release.rst
   * - 2.0 final closure rounds 8 to 10 on the clean run's round 7 (delay cells out of data nets, tree resized into its
       window, weak stages, resizer buffering, series buffers), in the clean run's checkout
     - 206bad8
     - round 8 -0.560 ns (skew 0.681 ns), round 9 -0.445 ns (0.551 ns), round 10 -0.275 ns (31 endpoints), insertion
       2.639 ns and skew 0.518 ns by a scratch script of the clock check's method; a second round for setup read
       -0.433 ns and is not in the flow
     - -0.275
     - -
     - +0.036
     - -
     - -
     - -
     - release.rst
   * - 2.0 ``make signoff`` of 206bad8 on those databases: the closure (round 10) at 110 MHz
     - 206bad8
     - full sign-off 28 passed, failed slack, electrical (fanout 9 at three clock nets) and record, 20.533 mW; own
       scripts pass (clock 2.639/0.518 ns, reset arcs at every corner, spare distance 433.3 um)
     - -0.275
     - -3.116
     - +0.036
     - -
     - 0
     - 888,040 um2
     - release.rst
   * - 2.0 ``make signoff`` of 206bad8: 115 MHz rounds 1 and 2 from that closure
     - 206bad8
     - round 1 -0.844 ns by the slack check; round 2 full sign-off 29 passed, failed slack, electrical and record, frozen
       6 of 6, 21.461 mW; own scripts pass; both rehearsals fail frozen on a stale exception (79621d0)
     - -0.734
     - -76.26
     - +0.036
     - -
     - 0
     - 889,180 um2
     - release.rst
   * - 2.0 final rounds 8 to 10 again on the clean run's round 7, with the lift's load limit (610a2de)
     - 94951ee
     - no far-register buffer fed from its side; round 8 -0.483 ns, round 9 -0.417 ns, round 10 -0.316 ns by the slack
       check; no full sign-off (the writer's change replaced the RTL)
     - -0.316
     - -
     - +0.040
     - -
     - -
     - -
     - release.rst
   * - 2.0 labeler writer restructured (4810342): synthesis and placement in a clean clone
     - 4810342
     - the writer's change proven equal register by register; 45,671 cells, 6,148 flops; placed WNS -0.150 ns (was
       -0.389 ns), ``blob_count`` +0.377 ns, ``blob_write_data`` +0.295 ns; a carry-save area sum (af181a9, not on
       main) placed at -0.090 ns and was stopped
     - -0.150
     - -0.24
     - ideal
     - -
     - -
     - 576,928 um2
     - release.rst
   * - 2.0 build of 4810342: base and closure rounds 1 to 10 (final rounds under ae17adf)
     - ae17adf
     - base -2.375/-0.651 ns; round 2 +0.042 ns (full sign-off as a preview: parasitics failed on ``spare_c19_low0``);
       rounds 6 and 7 -0.937 and -1.507 ns through delay cells taken as buffers; round 8 +0.353 ns; closure (round 10)
       +0.270 ns by its slack check
     - +0.270
     - 0
     - +0.104
     - -
     - 0
     - -
     - release.rst
   * - 2.0 build of 4810342: the closure's full sign-off with ``--record`` and its own scripts
     - 0c10fa8
     - ``SIGNOFF PASS elaenia_aoi: 30 passed``, 20.071 mW; clock 2.659/0.532 ns, spare distance 418.6 um, reset arcs
       at every corner, scan and trunk rule pass; base rehearsal passes slack, frozen 7 of 7, antenna
       and routing once its exception names ``spare_c02_flop`` (0c10fa8)
     - +0.270
     - 0
     - +0.104
     - -
     - 0
     - 856,830 um2
     - release.rst
   * - 2.0 build of 4810342: 115 MHz rounds from that closure
     - 5d5be1d
     - round 1 -0.046 ns by the slack check; round 2 -0.033 ns at one endpoint in its full sign-off
       (slack open under the pending row, the rest passing; reset arcs fail at slow by 0.191 ns); a third sizing round read
       -0.123 ns (7 endpoints) and was taken out
     - -0.033
     - -0.033
     - +0.104
     - -
     - not finished
     - -
     - release.rst
   * - cases ``ending_blobs`` and ``band_centers`` for two one-line faults that every run missed
     - 7602391
     - each fault fails only its run (``dense_runs``, ``odd_even``) at R = 2 and R = 4; all 23 runs pass on the RTL
       at both; function checks 5 passed (coverage 99.7%/98.3%, mutants 86.7%/95.0%); faults 12 of 12; closure
       rebuilt, full sign-off ``SIGNOFF PASS elaenia_aoi: 31 passed`` (gate-level 24 of 24, record 17 of 17)
     - +0.270
     - 0
     - +0.104
     - -
     - 0
     - 856,830 um2
     - one_line_faults.rst
