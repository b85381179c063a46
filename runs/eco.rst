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


Not done
--------

- The 115 MHz revision is not signed off: round 1 misses setup by 0.210 ns at 20 labeler endpoints and round 2 by
  1.062 ns at 19, because of a chain of 29 rebuffer cells. The next round starts from round 1, removes rebuffer
  chains, and rebuilds the fanout tree of the enable behind ``blob_write_data`` (four levels of ``buf_2`` and
  ``buf_4``, 1.45 ns) with strong buffers. The miss stands in ``signoff/pending``.
- The views of the two revisions of this run were not built (``make views`` was stopped to land within the
  session); the views in the 77d13a4 run were built from that run's databases.
- No ``--release`` run was made.
