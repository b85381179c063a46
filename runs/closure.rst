Closure of the 110 MHz base
===========================

The first full pass (runs/routing.rst) signed off with four checks open: setup, the SRAM read pins' capacitance,
clock-pin slew at four blob-table registers, and sign-off's rtl check. Three of them came from one cause: cells placed
on the far side of a bank row from their loads or pins, so that their nets ran round the row while the placer and the
estimates saw them straight. This record covers the floorplan revision that was tried against that cause, the cause
of the rtl miss, the ``make signoff`` run from a clean checkout of 77d13a4, the closure ECO of commit 331f150 that
closed the three remaining classes, and the ``make signoff`` run from a clean checkout of 627399d that signs the base
off.

Floorplan revision (trial, withdrawn)
-------------------------------------

The revision (commit e41a8b7) opened the ring channel toward the search array between the odd banks, fenced the ring
and blob channels for their own cells, and placed every SRAM read-data register at its pin at the floorplan. It was
judged at placement and at global route in a variant of its own. It did not route, and three shapes were tried:

.. list-table::
   :header-rows: 1

   * - Shape
     - What happened
     - Cause
   * - Fences as regions from the floorplan on
     - Global placement diverged at its first iteration (GPL-0304)
     - The placer counts every fixed instance against each region: ``Region area: 117239.200 um^2``, ``Fixed
       instances area: 1244634.854 um^2``, ``Utilization: -3.222 %`` for the ring channel
   * - Fences made after global placement, banks E0 and O0 at x 0 (each channel open at one end only)
     - Placement WNS -1.617 ns, after the tree +0.055 ns. Global routing did not converge: 15,272 overflows after 5
       extra iterations and 39,493 after 45, on nets that run straight over ring O0 at the west end and over blob
       bank A (``clock_sram_0_net``, ``blob_read_data``)
     - A bank row is 685 to 1455 um long, and the router finds no detour that long round it
   * - As above, with both channels open at each end (E0 and O0 at x 60, O1 at x 830, the blob pair 60 um off the
       east edge)
     - Placement WNS -0.985 ns (25 endpoints), after the tree -0.612 ns. Global routing stood at 2,026 to 2,503
       overflows from iteration 10 to 35, inside the ring channel beside the mouth (x 500 to 700 um), on the window
       cut's nets (``window_data``, ``window_known``, ``even_beat``, ``odd_beat``)
     - The fence maps the window cut, a 128 to 40 bit shifter, toward the mouth, where the channel's horizontal
       tracks run out

Incremental placement could not stand in for the fences: it skips a design whose cells are all placed (GPL-0156), and
with the cells unplaced and the rest of the core blocked it diverged again (GPL-0305, ``Target density -0.1190``). A
fence for ``def_tx`` in front of the blob channel's west end held 5,292 cells and could not be legalized (DPL-0017).
The floorplan review of the revision (doc/design_review.rst, F1 to F7) stays open with it. The sign-off run below uses
the first pass's floorplan (commit 77d13a4), whose global route converges.

The rtl check
-------------

Sign-off's rtl check found no partner for 57 RTL registers in the closure netlist and passed on the routed base. The
names were not the cause: both netlists have the same 6,054 flops with the same Q nets. The closure ECO's setup repair
had swapped the inputs of 8 gates (``[INFO RSZ-0043] Swapped pins on 8 instances.``), each between two inputs that the
cell treats alike. The 57 registers are ones that synthesis merged into an equal flop (``s_csr_rresp[1]`` into
``s_csr_rresp[0]``, sign bits into the bit below), and with the swaps the check no longer pairs them. Probes on copies
of the databases, each through ``signoff run --only rtl``:

.. list-table::
   :header-rows: 1

   * - Database
     - rtl
   * - closure without its 643 added buffers, 75 diodes, 27 resizes and 13 clock moves (only the 8 swaps differ from
       the base)
     - 57 registers without partner
   * - routed base with the 8 swaps
     - the same 57
   * - routed base with one swap (``_103329_``, nand4 A and C)
     - the same 57
   * - closure with only the 8 swaps undone
     - pass

Repair now makes no pin swaps (``SKIP_PIN_SWAP = 1`` in the flow, ``-skip_pin_swap`` in the closure ECO). The check
gives different answers for two netlists that ``equiv`` proves equal, which is noted here as a weakness of the check;
the flow avoids the swaps instead of listing it.

The run from a clean checkout
-----------------------------

``make signoff`` ran as one command in a fresh clone of commit 77d13a4, with ``build/`` linked to an empty folder under
``/var/cache``, from 07:35 to 09:36 (7,257 s), the base, the 115 MHz round, both sign-off runs and the views together. Placement took 10 minutes, the clock tree, routing, fill and GDS 28
(detailed routing 794 s, no violation), the closure ECO 12 and the full sign-off 32, most of it the DRC deck. The base's
verdict:

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 17 s
    PASS  bench        15 of 15 items passed, 22 s
    PASS  placement    3 of 3 items passed, 50 s
    PASS  antenna      1 of 1 items passed, 53 s
    PASS  crossings    4 of 4 items passed, 64 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 73 s
    PASS  coverage     3 of 3 items passed, 78 s
    PASS  parasitics   3 of 3 items passed, 89 s
    FAIL  electrical   15 of 19 items passed, 90 s
    FAIL  slack        41 of 42 items passed, 94 s
    PASS  corners      12 of 12 items passed, 99 s
    PASS  macros       15 of 15 items passed, 108 s
    PASS  constrained  19 of 19 items passed, 195 s
    FAIL  clocks       11 of 13 items passed, 196 s
    PASS  exceptions   3 of 3 items passed, 196 s
    PASS  sdc          20 of 20 items passed, 203 s
    PASS  power        3 of 3 items passed, 308 s
    PASS  gatesim      24 of 24 items passed, 310 s
    PASS  routing      6 of 6 items passed, 337 s
    PASS  mutants      2 of 2 items passed, 452 s
    PASS  ir           2 of 2 items passed, 461 s
    PASS  rtl          7 of 7 items passed, 516 s
    PASS  lvs          12 of 12 items passed, 569 s
    PASS  drc          3 of 3 items passed, 1612 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       15 of 16 items passed, 0 s
    SIGNOFF FAIL elaenia_aoi (not signed off): 25 passed; failed: slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

The run ended with make's error, as it must while either verdict is not SIGNOFF PASS. The project's own scripts on
the closure database, in the same run::

    check_floorplan: every floorplan and scan target met
    SCAN SHIFT PASS: 8 chains, 6054 flops
    RESET X PASS: 10 control outputs
    CLOCK TREE PASS: insertion 2.262 ns (mean 1.998), skew 0.521 ns, limits 2.7 and 0.6 ns

Sign-off's record check failed only because ``runs/signoff.csv`` had no ``die_aspect`` yet, the figure of the outline
goal added to the limits at this issue's start. The figures were then recorded from the same database with
``signoff run --only design,bench,size,placement,goals --record`` and ``--only parasitics,slack,power,routing
--record``, and ``runs/signoff.csv`` holds them.

The worst setup path at slow, func, is the ring's window cut again (the first pass's cause)::

    u_ref_ring.column_2[6]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)    31.7 fF          2.457
    place24003/X (sg13g2_buf_4)                            134.0 fF          3.467
    _113063_/Y (sg13g2_inv_1)                              145.5 fF          4.215
    place21248/X (sg13g2_buf_1)                            143.8 fF          5.895
    _114657_/Y (sg13g2_a21oi_1)                             98.8 fF          7.474
    _120804_/Y (sg13g2_a21oi_1)                             84.6 fF         10.111
    u_ref_ring.window_data[35]$_DFF_PN0_/D                                  10.129
                                                         -0.0922   slack (VIOLATED)

The worst hold path at fast, in both modes, runs from the ``scan_in[5]`` port through its port buffer into
``u_tile_seq.queue_shift_y[2]``'s scan data pin (+0.041 ns).

.. list-table::
   :header-rows: 1

   * - Class
     - First pass, routed base
     - First pass, closure ECO (2d5705f)
     - This run, closure ECO (77d13a4)
     - Cause and fix
   * - Setup at slow, func
     - -2.644 ns, 45 endpoints
     - -0.023 ns, 2 endpoints (labeler)
     - -0.092 ns, 1 endpoint (ring window cut)
     - Window cut placed across the odd banks from its loads. The floorplan fix did not route (above); open
   * - Hold at fast
     - -0.048 ns
     - +0.057 ns
     - +0.041 ns
     - closed
   * - SRAM read-pin capacitance
     - 47 capacitance and 64 slew misses in all
     - 4 pins over 64 fF, worst 80.6 fF
     - 3 pins over 64 fF, worst 76.8 fF (``u_word_a`` ``B_DOUT[10]``)
     - Blob read registers stand across bank A from their pins. The trial fixed them at the pins; open
   * - Clock-pin slew at typical
     - 265 ps at 13 registers
     - 255 ps at 4 registers
     - 228 ps at 4 registers (worst ``u_ref_ring.column_1[7]``)
     - Leaf nets that cross a bank row; open
   * - Clock insertion and skew (``make check-clock``)
     -
     - 2.289 ns, 0.542 ns
     - 2.262 ns, 0.521 ns
     - closed
   * - rtl
     - pass
     - 57 registers without partner
     - pass
     - Pin swaps in repair; repair makes none now. Closed
   * - LVS
     - one short
     - clean
     - clean
     - closed

The three open classes stand in ``signoff/pending`` with these figures, so a run of this commit reads SIGNOFF OPEN.

.. image:: routed.png

The congestion map of this run's global route (0 overflow, 19.2% of the resources used):

.. image:: congestion.png

Closure by the ECO on sign-off's parasitics (commit 331f150)
-----------------------------------------------------------

The three misses of the run above were each traced to its cause on the closure database of that run, and fixed in
the closure ECO (``flow/scripts/eco.tcl``), which is a stage of the base's build:

- Parasitics. The ECO had read its own extraction of the routed base, without via resistance and at nominal
  capacitance, and saw the window cut's worst path about 0.4 ns better than sign-off. It now reads sign-off's own
  extraction of the routed base at slow and fast (``signoff run signoff/elaenia_aoi.toml -D eco=base --only slack``,
  ``make`` target ``build/signoff/base/parasitics``), so that unchanged nets carry exactly sign-off's wires.
- Clock-pin slew. The four registers over 150 ps sat at y = 926 to 937 um, south of the odd ring banks, on leaf
  buffers at y = 1,236 to 1,296 um in the ring channel; the old rule had moved them to the nearest leaf of the same
  tap, which was also across the banks. The blob-table registers in the blob channel hung on leaves north of blob
  bank A. A register is now "far" when the box between it and its leaf buffer overlaps a macro. A leaf whose
  registers are all far moves to them (with its dummy loads), so that the long wire is on its input, whose limit is
  the cell's; other far registers move to a leaf of the same branch on their side with fewer than 8 loads and an
  arrival within 0.25 ns; failing that they would get a leaf buffer of their own (not needed). In the run:
  4 leaves moved, 5 registers moved to another leaf.
- SRAM read-data capacitance. ``B_DOUT[10]`` drove a wire buffer 191 um away (77 fF at sign-off's slow extraction).
  Every SRAM output pin whose extracted net comes within 85% of its 64 fF gets a ``sg13g2_buf_4`` at the pin:
  45 pins in the run.
- Setup. With sign-off's parasitics the repair sees the window cut's weak drivers on long nets as they are; the
  setup margin for the nets that repair changes is 0.30 ns (0.35 before, against the nominal extraction).

A trial of this ECO on the routed base of 77d13a4 (variant ``closure_t1``, ``--only slack,electrical,clocks``) passed
all three classes, and the ECO of the run below wrote the same database byte for byte (the same MD5 of
``6_1_fill.odb``).

The run. The base stages' inputs are unchanged since 77d13a4 (``git diff 77d13a4 331f150`` touches only the ECO, the
115 MHz rounds, the sign-off configurations, records and docs), so the run restarted from the routed base of the
77d13a4 clean-checkout run above, in the same build folder, with ``make eco``, ``make signoff-full``, the own
scripts and then the 115 MHz rounds, on 8 pinned threads. The ECO took 11 minutes (14:22 to 14:33) and the full
sign-off 33 (DRC 1,958 s). This is not the one ``make signoff`` from a clean checkout that the closure asks for:
that run was started from a fresh clone of 331f150 and stopped within two minutes, because it could not end
within the session's time. The base's verdict:

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 18 s
    PASS  bench        15 of 15 items passed, 20 s
    PASS  antenna      1 of 1 items passed, 50 s
    PASS  placement    3 of 3 items passed, 52 s
    PASS  coverage     3 of 3 items passed, 59 s
    PASS  crossings    4 of 4 items passed, 67 s
    PASS  grid         7 of 7 items passed, 71 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  parasitics   3 of 3 items passed, 93 s
    PASS  electrical   19 of 19 items passed, 93 s
    PASS  slack        42 of 42 items passed, 95 s
    PASS  macros       15 of 15 items passed, 96 s
    PASS  corners      12 of 12 items passed, 96 s
    PASS  constrained  19 of 19 items passed, 197 s
    PASS  clocks       13 of 13 items passed, 200 s
    PASS  exceptions   3 of 3 items passed, 201 s
    PASS  sdc          20 of 20 items passed, 209 s
    PASS  power        3 of 3 items passed, 317 s
    PASS  gatesim      24 of 24 items passed, 331 s
    PASS  routing      6 of 6 items passed, 352 s
    PASS  mutants      2 of 2 items passed, 420 s
    PASS  ir           2 of 2 items passed, 476 s
    PASS  rtl          7 of 7 items passed, 514 s
    PASS  lvs          12 of 12 items passed, 597 s
    PASS  drc          3 of 3 items passed, 1958 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS elaenia_aoi: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Class
     - Before (77d13a4 run)
     - After (331f150 ECO)
   * - Setup, slow, func
     - -0.092 ns at 1 endpoint (window cut)
     - +0.0002 ns (``u_labeler.commit_class`` to ``slot_blob[129]``), no endpoint fails
   * - Hold
     - +0.041 ns (fast)
     - +0.006 ns (slow, ``u_tile_seq.ring_read_line[1]`` to ``u_ref_ring.u_even_high.macro/B_ADDR[4]``), +0.048 ns at fast
   * - SRAM output capacitance
     - 3 pins over 64 fF, worst 76.8 fF
     - 0 over, worst ``u_blob_table.u_word_a.macro/B_DOUT[30]`` 61.97 fF (slow)
   * - Clock-pin slew, typical
     - 228 ps at 4 registers
     - 80.5 ps worst (``u_blob_table.blob_read_data[37]``)
   * - Clock insertion, skew (``make check-clock``, slow extraction)
     - 2.262 ns, 0.521 ns
     - 2.306 ns, 0.565 ns (limits 2.7 and 0.6)
   * - Power, IR drop
     - 39.19 mW, 0.057%
     - 39.03 mW, passes

Both margins that the run leaves are thin: setup 0.2 ps and hold 6 ps, and skew 35 ps under its limit. They are
positive at sign-off, and the flow repeats exactly at its pinned thread count, but a change anywhere upstream of the
ECO must be judged again at sign-off. The project's own scripts on this database: ``make check-scan`` (``SCAN SHIFT
PASS: 8 chains, 6054 flops``), ``make check-clock`` (above), ``make check-floorplan`` (every floorplan and scan target
met) and ``make check-reset-x`` (``RESET X PASS``), with ``make checks-selftest`` showing each failing on its bad
input. The layout picture of this database is ``runs/routed.png``.

The run from a clean checkout of 627399d
----------------------------------------

``make signoff`` ran as one command in a fresh clone of commit 627399d, with ``build/`` linked to an empty folder under
``/var/cache``, from 18:06 (the whole run's wall time and the 115 MHz half are in runs/release.rst). Every stage of the
base was built from the committed files. The routed base (``5_3_fillcell``, SHA-1 ``d137e1d6808c``) and the closure
database (``6_1_fill.odb``, SHA-1 ``044d1f231ff0``) are byte for byte the databases of the staged 331f150 run above,
so that run's figures and paths stand for this one. The base's verdict, from ``build/signoff_full.log``:

.. code-block:: text

    PASS  slack        42 of 42 items passed, 99 s
    PASS  electrical   19 of 19 items passed, 95 s
    PASS  clocks       13 of 13 items passed, 181 s
    PASS  rtl          7 of 7 items passed, 617 s
    PASS  lvs          12 of 12 items passed, 707 s
    PASS  drc          3 of 3 items passed, 2104 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS elaenia_aoi: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... cell_area_um2=8.9559e+05 ... power_mw=39.028 period_ns=9.0909 setup_slack_ns=0.000151 hold_slack_ns=0.006109 ...

The other 23 checks passed as well (the full list is in runs/release.rst). The project's own scripts in the same run::

    check_floorplan: every floorplan and scan target met
    RESET X PASS: 10 control outputs of build/flow/results/ihp-sg13g2/elaenia_aoi/base/1_2_yosys.v
    SCAN SHIFT PASS: 8 chains, 6054 flops
    CLOCK TREE PASS: insertion 2.306 ns (mean 1.996), skew 0.565 ns, limits 2.7 and 0.6 ns

and ``make checks-selftest`` showed each of them failing on its bad input (for example
``ok tests/cases/scripts_reset_unreset_flop.py: FAIL s_csr_bvalid is x``). This closes the base at 110 MHz:
SIGNOFF PASS from one ``make signoff`` of a clean checkout, the own scripts passing, and ``signoff/pending`` empty.

The base at 115 MHz
-------------------

On the closure database with sign-off's extraction, timed with ``eco/time_at_115.tcl`` (``make eco115-timing``), one
corner a session, func at 8.696 ns (``clk_ctl`` 17.391 ns, every port budget the same share of its clock). This is a
measurement only: the base is signed off at 110 MHz.

.. list-table::
   :header-rows: 1

   * - Figure
     - 77d13a4 closure database
     - 331f150 closure database (the signed-off base)
   * - WNS, slow
     - -0.487 ns
     - -0.395 ns
   * - TNS, slow
     - -10.633 ns
     - -4.343 ns
   * - Failing endpoints
     - 162 (157 labeler, worst -0.276 ns; 5 ring window cut, worst -0.487 ns)
     - 61, all labeler to labeler (``slot_blob`` 46, ``blob_write_data`` 14, ``blob_write_address`` 1)
   * - Cells on failing paths
     - 896, 729 of them logic
     - 412, 348 of them logic
   * - Worst hold, fast
     - +0.041 ns
     - +0.048 ns

The window cut no longer fails at 8.696 ns. The later figure is the starting point of the 115 MHz ECO (runs/eco.rst).
The clean-checkout run of 627399d printed the same figures in its ``make eco115-timing`` step (WNS -0.395 ns, TNS
-4.343 ns, 61 failing endpoints, 412 cells, 348 of them logic; hold +0.048 ns at fast).
