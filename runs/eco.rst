115 MHz ECO
===========

The 115 MHz revision is reached by timing ECO rounds on the base's closure database, with the RTL, floorplan, pins,
SRAM placement and clock tree frozen (``eco/``, ``signoff/elaenia_aoi_eco.toml``). Each round reads sign-off's
extraction of its start database, moves, sizes and buffers the cells on failing paths, repairs hold, legalizes only
the changed cells, routes their nets again, repairs antennas, fills and writes the GDS.

Start
-----

The base of the ``make signoff`` run of commit 77d13a4, timed at 8.696 ns with its sign-off extraction (runs/closure.rst):
WNS -0.487 ns, TNS -10.63 ns, 162 failing endpoints, 896 cells on failing paths. Two groups fail: the labeler's
commit logic into ``slot_blob``, ``blob_write_data``, ``blob_count`` and ``blob_write_address`` (157 endpoints, worst
-0.276 ns), and the ring's window cut into ``window_data`` (5 endpoints, worst -0.487 ns). Both are chains of small
gates with long nets, which sizing and buffering can reach. Hold at fast is +0.041 ns.

Round 1
-------

Built by ``make eco115`` inside the same ``make signoff`` run, in 9 minutes on 8 threads. The round's log::

    [INFO FLW-0942] 6 of 891 cells on failing paths moved toward their pins.
    [INFO RSZ-0038] Inserted 9 buffers in 49 nets.
    [INFO RSZ-0051] Resized 37 instances: 37 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 8 hold buffers.
    [INFO FLW-0941] 194 added, 0 removed, 36 resized, 22 moved, 0.44% of 56838 start cells
    [INFO FLW-0943] 785 nets routed again.

Repair ended at +0.101 ns with its own estimate of the changed nets, and hold repair left one scan-data pin at -0.147
ns in the flow's constraints (RSZ-0064), which sign-off's modes do not see. Sign-off of the round
(``make signoff-eco115``):

.. code-block:: text

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  bench        15 of 15 items passed, 22 s
    PASS  antenna      1 of 1 items passed, 57 s
    PASS  placement    3 of 3 items passed, 64 s
    PASS  parasitics   3 of 3 items passed, 75 s
    FAIL  electrical   15 of 19 items passed, 78 s
    PASS  crossings    4 of 4 items passed, 78 s
    PASS  corners      12 of 12 items passed, 79 s
    FAIL  slack        41 of 42 items passed, 79 s
    PASS  grid         7 of 7 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 91 s
    PASS  coverage     3 of 3 items passed, 116 s
    PASS  constrained  19 of 19 items passed, 141 s
    FAIL  clocks       11 of 13 items passed, 141 s
    PASS  exceptions   3 of 3 items passed, 142 s
    PASS  sdc          20 of 20 items passed, 143 s
    PASS  frozen       6 of 6 items passed, 165 s
    PASS  macros       15 of 15 items passed, 184 s
    PASS  gatesim      24 of 24 items passed, 356 s
    FAIL  power        2 of 3 items passed, 367 s
    ERROR ir           0 of 1 items passed, 367 s
    PASS  routing      6 of 6 items passed, 407 s
    PASS  mutants      2 of 2 items passed, 463 s
    PASS  rtl          7 of 7 items passed, 565 s
    PASS  lvs          12 of 12 items passed, 651 s
    PASS  drc          3 of 3 items passed, 1872 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL elaenia_aoi_eco (not signed off): 24 passed; failed: power, ir, slack, clocks, electrical, record; not applicable: lock, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (base at 8.696 ns)
     - Round 1
   * - WNS, slow, func
     - -0.487 ns
     - -0.148 ns (``u_labeler.commit_end`` to ``blob_write_data[16]``)
   * - TNS, slow, func
     - -10.63 ns
     - -0.968 ns, 17 endpoints
   * - Hold, fast
     - +0.041 ns
     - +0.064 ns
   * - Cells added, removed, resized, moved
     -
     - 194, 0, 36, 22; disturbed share 0.0044 of 0.04 (frozen check 6 of 6, goals 7 of 7)
   * - Power at 115 MHz, IR drop
     -
     - 40.97 mW, 0.060% (0.72 mV)

The worst path at slow keeps a ``sg13g2_buf_1`` (``place18395``) driving 116 fF, a net that the round's repair did not
see failing with its own estimate::

    u_labeler.commit_end$_DFF_PN0_/CLK                                     1.889
    _103148_/Y (sg13g2_nand3b_1)          27.8 fF                          3.538
    place18395/X (sg13g2_buf_1)          116.0 fF    0.690                 8.939
    u_labeler.blob_write_data[16]$_DFFE_PN0P_/D                           10.194
                                                               -0.1478   slack (VIOLATED)

Electrical (three blob read-data pins over 64 fF) and clock-pin slew (228 ps at four registers) fail as in the base,
since the frozen placement and clock tree carry them over; they close only with the base. The record check failed
because ``runs/signoff.csv`` had no row for this configuration yet; the figures were then recorded from the same
database (``--only design,bench,size,placement,frozen,goals,parasitics,slack,power,routing --record``).

The committed configuration first ran the power workload at the base's 9.091 ns, and power failed its period item
(``the workload test=workload runs clk at 9.09 ns, and the mode func signs it off at 8.6957 ns``), which left the IR
check without power. The workload now passes ``+period_ns=8.6957``; ``signoff run --only power,ir`` on the round's
database with that configuration passes both (40.97 mW, 0.060%).

Round 2 on the base of 77d13a4 (trial)
--------------------------------------

The stop in repair (``RSZ-0074``, a global route that reached one of its net's two pins) came from the round's own
moves: the moved cells' nets kept their old global routes, from which the resizer builds its buffer trees. The round
now routes those nets globally again before repair (``global_route -end_incremental`` and ``-start_incremental``).
Run on round 1 of 77d13a4 with sign-off's extraction of it, the round passed repair (its log: 34 added, 14 resized,
9 moved, 421 nets routed again) and ``signoff run --only slack,electrical,clocks,frozen,goals`` on its database read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 1
     - Round 2 (trial)
   * - WNS, slow, func
     - -0.148 ns, 17 endpoints
     - -0.102 ns, 4 endpoints, 0.136 ns in all (``u_labeler.commit_end`` to ``blob_write_data[41]``)
   * - Hold, fast
     - +0.064 ns
     - +0.065 ns
   * - Cells added, removed, resized, moved (both rounds, frozen check)
     - 194, 0, 36, 22
     - 228, 0, 49, 27; 772 nets routed again; frozen 6 of 6

The round's own session read its setup as met (``wns max 0.00``) both times, so its estimate of the new nets was
0.10 to 0.15 ns better than sign-off's. The setup margin of the rounds is therefore 0.25 ns from commit 331f150
(0.10 before). The worst path left runs through the labeler's placement buffer tree (``place18414`` to
``place18405``, a ``sg13g2_buf_4`` driving 218 fF among them), which the next run's rounds meet with the wider margin.
The goals check of this trial could not judge the outline and throughput goals, since a run limited to those checks
measures no outline or bench figure; it is no sign-off.

Rounds on the signed-off base (331f150)
---------------------------------------

Start: the closure database of the 331f150 run (runs/closure.rst), SIGNOFF PASS at 110 MHz, timed at 8.696 ns with
its sign-off extraction: WNS -0.395 ns, TNS -4.343 ns, 61 failing endpoints, all in the labeler's commit logic
(``slot_blob`` 46, ``blob_write_data`` 14, ``blob_write_address`` 1), 412 cells on failing paths (348 logic); hold at
fast +0.048 ns. The window cut and the base's electrical and clock-slew misses are gone with the new base.

Round 1 (``make eco115_r1``, 8 threads, 15:06 to 15:24), setup margin 0.25 ns. Its log::

    [INFO FLW-0942] 4 of 409 cells on failing paths moved toward their pins.
    [INFO RSZ-0040] Inserted 93 buffers.
    [INFO RSZ-0051] Resized 88 instances: 88 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 23 hold buffers.
    [INFO FLW-0941] 179 added, 0 removed, 74 resized, 38 moved, 0.51% of 57008 start cells
    [INFO FLW-0943] 779 nets routed again.

Sign-off's slack check of round 1 (``signoff run signoff/elaenia_aoi_eco.toml -D round=eco115_r1 --only slack``,
the extraction that round 2 reads): setup -0.210 ns at 20 endpoints (TNS -1.06 ns), hold +0.136 ns (func, fast)
and +0.066 ns (shift, fast). The round's own session read no violation after repair, so even with 0.25 ns of margin
its estimate of the changed nets was at least 0.2 ns better than sign-off. The worst path is
``u_labeler.commit_end`` to ``blob_write_data[41]``: about 25 gates of commit logic and then the placement's fanout
tree of one enable, four levels of small buffers (``place18414`` ``sg13g2_buf_2``, ``place18413`` and
``place18411`` ``sg13g2_buf_4``, the latter driving 215 fF, ``place18406`` ``sg13g2_buf_2``) that take 1.45 ns
together::

    u_labeler.commit_end$_DFF_PN0_/CLK                          1.890
    place18414/X (sg13g2_buf_2)       63.5 fF   0.286          7.472
    place18411/X (sg13g2_buf_4)      215.2 fF   0.400          8.176
    place18406/X (sg13g2_buf_2)       57.4 fF   0.460          8.636
    u_labeler.blob_write_data[41]$_DFFE_PN0P_/D                10.143
                                                   -0.2097   slack (VIOLATED)

Round 2 (``make eco115_r2``, 15:26 to 15:41) read sign-off's extraction of round 1 and made things worse. Its log::

    [INFO FLW-0942] 4 of 239 cells on failing paths moved toward their pins.
    [INFO RSZ-0094] Found 298 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 242 buffers.
    [INFO RSZ-0051] Resized 167 instances: 167 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 11 hold buffers.
    [INFO FLW-0941] 269 added, 0 removed, 145 resized, 86 moved, 0.87% of 57200 start cells
    [INFO FLW-0943] 986 nets routed again.

Its full sign-off (``make signoff-eco115``) read setup -1.062 ns at 19 endpoints (TNS -6.99 ns), worst
``u_labeler.row_extra_empty`` to ``token_start[4]``. The cause is in the path: repair strung 29 ``sg13g2_buf_1``
cells (``rebuffer27662`` to ``rebuffer27690``) in a row on it, about 3.5 ns together, which the round's session
counted as met. This is the trap of long ``rebuffer`` chains that repair can build on a side path; the next round
must remove such chains (``remove_buffers`` with their names) and forbid them, not add margin. Round 1 (-0.210 ns)
stays the best 115 MHz database. Both rounds together changed well under 4% of the base's instances (round 2's own
count is 0.87% of its start cells; the frozen check's total is in the sign-off below).

Full sign-off of round 1 (``make signoff-eco115_r1``, beside round 2 on cores of its own):

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  bench        15 of 15 items passed, 35 s
    PASS  placement    3 of 3 items passed, 92 s
    PASS  parasitics   3 of 3 items passed, 100 s
    PASS  electrical   19 of 19 items passed, 102 s
    FAIL  slack        41 of 42 items passed, 115 s
    PASS  corners      12 of 12 items passed, 116 s
    PASS  antenna      1 of 1 items passed, 117 s
    PASS  crossings    4 of 4 items passed, 120 s
    PASS  grid         7 of 7 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 149 s
    PASS  macros       15 of 15 items passed, 187 s
    PASS  constrained  19 of 19 items passed, 208 s
    PASS  exceptions   3 of 3 items passed, 208 s
    PASS  clocks       13 of 13 items passed, 208 s
    PASS  sdc          20 of 20 items passed, 218 s
    PASS  frozen       6 of 6 items passed, 258 s
    PASS  gatesim      24 of 24 items passed, 494 s
    PASS  power        3 of 3 items passed, 545 s
    PASS  routing      6 of 6 items passed, 598 s
    PASS  mutants      2 of 2 items passed, 645 s
    PASS  ir           2 of 2 items passed, 727 s
    PASS  rtl          7 of 7 items passed, 797 s
    PASS  lvs          12 of 12 items passed, 878 s
    PASS  drc          3 of 3 items passed, 1991 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       12 of 14 items passed, 0 s
    SIGNOFF FAIL elaenia_aoi_eco (not signed off): 29 passed; failed: slack, record; not applicable: rebuilt, levels, faults

Round 1 keeps every frozen part (frozen 6 of 6), passes rtl and equiv, electrical, clocks, power (40.81 mW at
115 MHz) and IR drop, and changed 0.51% of the base's instances (disturbed share 0.0051, goals pass). It fails slack
(above) and record: ``runs/signoff.csv`` had no ECO row for four timing figures, and its disturbed share was
recorded from the 77d13a4 round; the figures are left unrecorded, since this round is not the revision's final one.

Round 2's full sign-off (``make signoff-eco115``, 15:42 to 16:14)::

    FAIL  slack        41 of 42 items passed, 79 s
        fail setup/func/slow_1p08V_125C: -1.0621 ns (at least 0), u_labeler.row_extra_empty$_DFFE_PN1P_/Q to u_labeler.token_start[4]$_DFFE_PN0P_/D; 19 of 12570 endpoints miss, by 6.992 ns in all
    FAIL  record       11 of 14 items passed, 0 s
    SIGNOFF FAIL elaenia_aoi_eco (not signed off): 29 passed; failed: slack, record; not applicable: rebuilt, levels, faults

Every other check passes, frozen 6 of 6 and rtl and equiv among them; hold +0.066 ns (shift, fast); power 40.81 mW.
Both rounds together, by the frozen check: 448 added, 0 removed, 201 resized, 111 moved, 1,404 nets routed again,
disturbed share 0.0133 of 0.04. Record fails as for round 1, and also on the setup figure. The run started before
the setup row was added to ``signoff/pending``, so slack reads FAIL here and OPEN in a later run.


Rebuffer chains and round 2 (commit 627399d, trials on the 331f150 databases)
-------------------------------------------------------------------------------

Each trial below ran the round's script on a database of the staged 331f150 run, with sign-off's extraction of that
database, into a variant of its own, and was judged by ``signoff run signoff/elaenia_aoi_eco.toml -D round=NAME``
with the checks named.

**Chains removed in round 2 (adopted).** Round 2 of the script, run again on round 1 of 331f150 with the chain
step: after repair, every run of three or more new ``rebuffer`` buffers of which each drives only the next is
removed with ``remove_buffers`` and the names of its cells, and ``repair_timing -skip_buffering`` repairs the paths
again by buffer removal, sizing and cloning. Its log::

    [INFO FLW-0942] 4 of 239 cells on failing paths moved toward their pins.
    [INFO FLW-0944] 10 rebuffer chains of 148 cells, longest 39.
    [INFO RSZ-0026] Removed 148 buffers.
    [INFO FLW-0941] 121 added, 0 removed, 169 resized, 99 moved, 0.68% of 57200 start cells
    [INFO FLW-0943] 870 nets routed again.

The session's worst setup slack was +0.072 ns (against its 0.25 ns margin) both before and after the removal, so
the 148 cells had bought nothing. Sign-off on the database (``--only slack``, then ``--only lvs``, then the recording
run ``--only design,bench,size,placement,parasitics,slack,power,routing,frozen,goals,constrained,exceptions,sdc
--record``)::

    PASS  slack        42 of 42 items passed, 175 s
    PASS  frozen       6 of 6 items passed, 183 s
    PASS  power        3 of 3 items passed, 270 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  lvs          12 of 12 items passed, 479 s
    figures: ... power_mw=40.812 period_ns=8.6957 setup_slack_ns=0.01501 hold_slack_ns=0.066108 ... disturbed_share=0.011311

Setup +0.015 ns (from -1.062 ns in the 6bae2a0 round 2 and -0.210 ns in round 1), hold +0.066 ns at fast, both
rounds together 1.13% of the base's instances. These are the ECO rows of ``runs/signoff.csv``. The margin is thin:
15 ps at slow.

**Chains removed in round 1 too (not adopted).** With the chain step in round 1 as well, round 1 removed 4 chains of
29 cells (longest 10) and read -0.0073 ns at one endpoint (``u_labeler.commit_end`` to ``blob_write_data[41]``);
its full sign-off passed every check that ended (lvs, rtl, equiv, frozen, electrical, clocks, power 3 of 3, ir)
except slack; drc was stopped unfinished. But round 2 on that database stopped at its first move, in the resizer:
``RSZ-0074 Failed to build tree from global routes ... net '_023633_' ... found route to 1 pins, expected 2`` with
buffering, and the same on ``net25310`` (the net of a round-1 buffer, ``rebuffer25313``) without. A full
``global_route`` before the repair, and ``set_dont_touch`` on that net or on its cells, ended the same way each time
(probes on a copy of the database). Without the global router started, the first new master stopped the session
(a crash in ``grt::GRouteDbCbk``). Round 1 therefore keeps its chains, and only round 2 removes them.

**Round 2 by sizing alone (not adopted).** On the same round-1 database a round that only tried the next larger drive
of each cell on the paths under 0.10 ns (a loop of the script's own, keeping a size where the endpoint gained 1 ps)
resized 9 cells and read its setup as met, but sign-off read -0.172 ns at ``blob_write_data[52]``: the net from
``place18114`` (``sg13g2_buf_8``) to ``_159864_``, which runs round a bank and none of whose cells the round changed,
came back from the detailed router at 361 fF instead of 298 fF and 0.16 ns slower. The loop was taken out again.


The rounds of the 627399d run (the 115 MHz revision)
----------------------------------------------------

In the ``make signoff`` run of a clean checkout of 627399d (runs/release.rst), round 1 (``make eco115_r1``) started
from the closure database and sign-off's full extraction of it, and round 2 (``make eco115_r2``) from round 1 and a
slack-only sign-off run's extraction of it. Each round's ``6_1_fill.odb`` is byte for byte the database of the same
round made by the script of 627399d from the 331f150 closure database before the run (variants ``eco115_r1v`` and
``eco115_r2v``, which in turn equal 331f150's round 1 and the chain trial above: SHA-1 ``764ed26dbfb3`` and
``1b9d09b7d223``), checked with sha1sum on both folders after the run.

Round 1 (its log)::

    [INFO FLW-0942] 4 of 409 cells on failing paths moved toward their pins.
    [INFO FLW-0944] 4 rebuffer chains of 29 cells, longest 10.
    [INFO FLW-0941] 179 added, 0 removed, 74 resized, 38 moved, 0.51% of 57008 start cells
    [INFO FLW-0943] 779 nets routed again.

It keeps its chains; sign-off read setup -0.210 ns at 20 labeler endpoints, the path through the enable's fanout
tree shown above. Round 2 (its log)::

    [INFO FLW-0942] 4 of 239 cells on failing paths moved toward their pins.
    [INFO FLW-0944] 10 rebuffer chains of 148 cells, longest 39.
    [INFO RSZ-0026] Removed 148 buffers.
    [INFO FLW-0941] 121 added, 0 removed, 169 resized, 99 moved, 0.68% of 57200 start cells
    [INFO FLW-0943] 870 nets routed again.

The full sign-off of round 2 in the run (``make signoff-eco115``, ``build/signoff_eco115.log``)::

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

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (base at 8.696 ns)
     - Round 1
     - Round 2 (the revision)
   * - WNS, slow, func
     - -0.395 ns, 61 endpoints
     - -0.210 ns, 20 endpoints
     - +0.015 ns (``u_labeler.commit_end`` to ``blob_write_data[47]``), no endpoint fails
   * - Hold, fast
     - +0.048 ns
     - +0.066 ns (shift)
     - +0.066 ns (shift, ``rst_n`` to the core reset synchronizer), +0.141 ns (func)
   * - Cells added, removed, resized, moved (frozen check, all rounds)
     -
     - 179, 0, 74, 38 (round's log); share 0.0051
     - 300, 0, 222, 123; 1,275 nets routed again; disturbed share 0.0113 of 0.04
   * - Power at 115 MHz, IR drop
     -
     - 40.81 mW
     - 40.81 mW; 0.061% VDD, 0.047% VSS
   * - Clock-pin slew (typical), worst SRAM output
     -
     -
     - 87.0 ps; 61.96 fF

Frozen: ports, logic, clock tree, pins, pin order and outline unchanged (6 of 6); rtl and equiv pass, so round 2 is
proved equal to the frozen RTL and to the base's synthesized netlist. The setup margin is 15 ps.

Not done
--------

- The 115 MHz revision's setup margin is 15 ps; it repeats at the pinned thread count, but any change upstream of
  the rounds must be judged again at sign-off.
- Round 2 by sizing alone and round 1 with its chains removed were tried and not adopted (above); the resizer's stop on a
  round-1 database (RSZ-0074) was not traced further than the probes above.
