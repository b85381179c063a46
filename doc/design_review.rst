Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases through it.
Each row gives the failing case, its severity, the fix now in the specification (or the reason for none) and the
testbench run, assertion or flow run that covers it. Testbench runs are named as in the testbench notes (tb/README.rst).
The last column says whether that cover passes on the current design. A cover that has not passed is marked open, and
the README lists it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The control reset held the divider and was released by a synchronizer on ``clk_ctl``, which never toggles
       again, so ``csr`` stayed in reset for good.
     - Both resets are synchronized on ``clk``. The synchronized control reset releases the divider first and ``csr``
       on the next ``clk_ctl`` edge.
     - Runs resets_control and resets_both (pass)
   * - R2
     - serious
     - Counters on ``clk_ctl`` counted ten drops on ten consecutive ``clk`` cycles as five.
     - Status bits and counters are kept on ``clk`` and read by ``csr``.
     - Run drops: counters read back against the status records (pass)
   * - R3
     - serious
     - One configuration latch at ``tuser`` served two frames, so the last band of frame N ran with frame N+1's values.
     - The configuration travels with each band (see also C1).
     - Run config_change (pass)
   * - R4
     - serious
     - Labeler and ``def_tx`` shared one table port, so a dense tile after a 100-blob tile needed 212 reads in 149
       cycles.
     - Open blobs stay in registers, each blob is written once when it closes, the labeler writes port A and
       ``def_tx`` reads port B.
     - Run dense_runs (pass)
   * - R5
     - serious
     - A compare holding the read port made a 120-run tile take 166 cycles, and the search then broke its 8-cycle loop.
     - The search runs ahead with its own read slots and queues its shifts, and the compare stalls without reads at
       the labeler's pace.
     - Run dense_runs, and the loop assertion in ``tile_seq``, checked in every run (pass)
   * - R6
     - serious
     - Ring rows taken as the image row modulo 64 collided at frame boundaries with odd band counts, and the first band
       of such frames was lost.
     - The ring row is a line count that runs on across frames, and rows outside the image are never read.
     - Run odd_even, and the assertion in ``ref_ring`` that no ring address is read and written in one cycle, checked in every run (pass)
   * - R7
     - serious
     - The drop flag rode on a tile's last record, which was itself dropped, and a tile with no record had none.
     - Each band ends with a status record kept outside the FIFO, with ``m_def_tlast`` and the sent and dropped counts.
     - Run drops (pass)
   * - R8
     - serious
     - The ``s_ref_`` pins sat over ring bank E1, which blocks Metal1 to Metal4.
     - ``s_ref_`` pins at x 1460 to 1800, ``m_def_`` pins at x 1850 to 2250.
     - Floorplan check in CI: pin sides, spans, no pin over a macro (pass at placement)
   * - R9
     - moderate
     - A reference source at the camera's pace could not refill the ring between bands.
     - The reference source must deliver one beat per cycle while ``tready`` is high, and a late band reports its
       remaining tiles as skipped.
     - Run slow_ref (pass)
   * - R10
     - moderate
     - A base closed only at 9.091 ns leaves lane paths in the 8.70 to 9.09 ns window, about 980 fixes against the
       1,400 that the ECO may change.
     - Synthesis and repair keep a margin toward 8.70 ns, and the base's slack at 8.696 ns is recorded.
     - The base at 8.696 ns read -0.395 ns at 61 endpoints, 412 cells (runs/closure.rst); the 115 MHz revision
       signed off after two ECO rounds that changed 1.13% of the instances (runs/eco.rst, commit 627399d) (closed)
   * - R11
     - moderate
     - Labels used up by merges overflowed a comb-shaped tile.
     - Table indices are given when a blob closes, so merges use none.
     - Run comb_corner_border (pass)
   * - R12
     - moderate
     - An asynchronous control reset just before the latching edge could give a mix of old values and defaults.
     - Both resets assert and release on a ``clk`` edge. Values that cross from one reset's registers to the other's
       read as their reset values while the synchronized reset is asserted, so none is sampled while it is cleared.
     - Run resets_control, reset in each cycle around a frame start (pass). The reset arcs check
       (``make check-reset-arcs``) on each routed revision at every corner: no path through a clear arc across the
       resets with the masks held, and slack on the paths into SRAM pins. On the routed closure of the repaired RTL no
       path crosses, and the SRAM paths fail at the slow corner on one slow net, -0.836 ns at ``B_ADDR[5]`` of blob
       table bank B (open, runs/reset_arcs.rst)
   * - R13
     - moderate
     - A defect split by a tile border became two blobs under the threshold and was not reported.
     - A blob that touches a tile edge is reported whatever its area, with edge flags.
     - Run comb_corner_border (pass)
   * - R14
     - minor
     - The window register had seven rows whatever the search range.
     - The window has 2R + 1 rows.
     - Synthesis at R = 2, 3 and 4 and the testbench at R = 2 and 4 (pass, runs/search_range.rst)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - ``pix_rx`` latched the threshold at ``tuser`` but ``tile_seq`` latched its copy about 5000 cycles later, so a
       write in between split one frame across two configurations, and a control reset gave ``tile_seq`` the defaults.
     - The whole configuration is latched at the frame's first beat and stored with each band as it is filled.
     - Run config_change, with writes inside a frame (pass)
   * - C2
     - serious
     - A dense tile kept ``def_tx`` busy while two short tiles let the labeler come back to the same half of the blob
       table, overwriting unread blobs.
     - The labeler starts tile *n* only after ``def_tx`` has read tile *n* - 2, and the compare stalls meanwhile. The
       wait is inside the per-tile budget of 136 cycles.
     - Run dense_runs (pass)
   * - C3
     - serious
     - With search priority on every cycle, the compare got only the gaps between searches, and a band of dense tiles
       needed about 5060 cycles of the 4800.
     - Search reads take every other cycle, so a search takes about 72 cycles and the compare has the rest. Measured
       through compare, labeler and ``def_tx``, a band of worst-case tiles takes about 4672 of the 4832 cycles at
       R = 2, a margin of 3.3% instead of the plan's 8%.
     - Run dense_runs at the camera's pace with no skipped tile (pass)
   * - C4
     - serious
     - A board shifted at the image border compared live columns with reference columns outside the image, read as
       bare, and reported false extra copper.
     - The compare counts pixels outside the image as copper for the dilation and bare for the erosion, so they never
       make a mark. The model does the same.
     - Run comb_corner_border, border case (pass)
   * - C5
     - serious
     - A core reset between frames flushed reference lines of the next frame, and nothing brought the reference reader
       back, so the streams stayed a frame or some rows apart.
     - After a core reset both receivers discard beats until ``tuser``, and the integration notes require the
       reference reader to restart at the frame that pairs with the camera's next frame.
     - Run resets_core (pass)
   * - C6
     - serious
     - A defect stream held off for longer than a band had two band statuses waiting and no place to put the second.
     - While a status waits, later records are dropped and counted, and the statuses of further bands merge into a
       second status with a band count, sent next.
     - Run drops, held off for longer than three bands (pass)

Floorplan review
----------------

A revised floorplan was drawn after the first full pass, because nets between the two sides of a bank row ran round
the row: a mouth between the odd ring banks toward the search array, the ring and blob channels fenced for their own
cells, and every SRAM read-data register fixed at its pin. It was read against the requirements alone, with the macro
sizes, pin edges, layers and track pitches, before any run of it. Its fixes went into the trial (commit e41a8b7), but
the trial did not route (runs/closure.rst), so the sign-off run uses the first pass's floorplan and every row below
stays open. On that floorplan the base signed off in the ``make signoff`` run of a clean checkout of commit 627399d
(``SIGNOFF PASS elaenia_aoi: 30 passed``, the project's own scripts passing; runs/closure.rst and runs/release.rst):
the closure ECO mends the consequence that F1 describes (read-data pins over 64 fF) at the routed database, by
buffering SRAM outputs at the pin (worst read-data pin 61.97 fF of 64), rather than in the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - A fence holds a read-data register only somewhere in its channel, and the live banks have no fence. Wire length
       is the same wherever the register sits between its pin and its first load, so the placer can slide it away:
       live bank 0's first bit toward its read mux 384 to 810 um (77 to 162 fF), blob A's far bit toward ``def_tx``
       692 um (138 fF), against the pins' 64 fF.
     - In the trial, all 320 read-data registers were placed at the floorplan at their pin's x, in the first free
       place of the four rows in front of it, and fixed, with a floorplan check of at most 80 um from each pin.
     - Open: the trial was withdrawn; sign-off's electrical check on the first pass's floorplan
   * - F2
     - moderate
     - The blob channel's west end carries about 151 nets (labeler writes 73, ``def_tx`` reads 73, clock, reset and
       scan), about 74% of its usable horizontal tracks, and ``def_tx``'s nets turn north round bank A.
     - In the trial a fence for ``def_tx`` in front of the west end could not be placed, and the blob pair moved
       60 um off the east edge, so that the channel opened at both ends.
     - Open: the trial was withdrawn
   * - F3
     - minor
     - "Pins facing north" allowed a 180 degree turn, which reverses a bank's bit order. Even banks at x 60 against odd
       banks at x 0 shifted every pin pair by 60 um and left a 50 x 210 um pocket reachable only from the channel.
     - The orientations are R0 for south-facing pins and MX for north-facing ones, as the macro table and the
       floorplan check already hold. In the trial E0 and O0 stood at x 60 with the column west of them open.
     - Floorplan check in CI: orientation and place of each macro (pass, first pass's floorplan)
   * - F4
     - minor
     - The ``s_ref_`` pins started at x 1460, inside ring E1's halo, which ends at x 1465.5.
     - In the trial the pins spanned x 1480 to 1800.
     - Open: the trial was withdrawn, and the pins start at x 1460 again
   * - F5
     - minor
     - "No cell in the mouth except repair buffers" cannot be set: a hard blockage keeps buffers out too, and a soft
       one steers only the global placer.
     - In the trial the mouth had a soft blockage, and the text said only that the placer stays out.
     - Open: the trial was withdrawn
   * - F6
     - minor
     - About 50 nets between ``ref_rx`` and ``tile_seq`` have two routes of equal length, through the ring channel and
       the mouth or round the odd banks' east end. Through the mouth they would bring its load from 89 to about 139
       nets, 1.4 times the tracks instead of 2.
     - None in the trial. Its global route crowded beside the mouth, where the window cut sits (runs/closure.rst).
     - Open: the trial was withdrawn
   * - F7
     - minor
     - The two rows in front of a live bank hold 1568 um of sites, and its 64 scan flops, about 200 tie cells and the
       clock leaf buffers would fill about 89% of them.
     - In the trial the read-data registers took the first free place of four rows, within 80 um of their pins.
     - Open: the trial was withdrawn

Functional ECO review (release 1.1)
-----------------------------------

The plan of release 1.1, which adds the class masks to both routed revisions of release 1.0 by a functional ECO, was
read against the requirements, the interface and specification as built and the run records of release 1.0. Its
covers are the runs of the functional ECO (runs/functional_eco.rst) and of the release (runs/release.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - A mask applied where ``def_tx`` decides to offer a record changes the next state of about 600 registers (the
       512 bits of the FIFO entries, its count and the status counts). Importing the whole fan-in cones of those
       registers brings in 600 to 1,000 unsized cells, against a patch goal of about 285 instances (0.5%).
     - The patch changes 1.0's logic only where 1.0 and 1.1 first differ. The FIFO room that both ``accept`` and
       ``drop`` read is gated with the mask term, and only the new registers and their cones are added.
     - Functional ECO record: three points patched, 79 cells added in the base and 78 in the 115 MHz revision, patch
       share 0.00142 and 0.00138 against the goal of 0.005 in each configuration (pass)
   * - E2
     - serious
     - The base had +0.0002 ns of setup slack and the 115 MHz revision +0.015 ns, both in the labeler. Mask registers
       carried through it, or a router that lengthens an untouched net (298 to 361 fF in 1.0), break them, and a
       repair limited to the changed paths cannot mend that.
     - The masks stay out of the compare and the labeler. ``pix_rx`` latches them with the frame and ``def_tx``
       applies them. A repair round on sign-off's extraction of the patched database may touch any failing path
       within the budgets.
     - Sign-off of both 1.1 revisions (release record). The router cost an untouched labeler path 37 ps, and the
       repair round took setup from -0.0355 to +0.2415 ns in the base and from -0.0094 to +0.0337 ns at 115 MHz
       (functional ECO record) (pass)
   * - E3
     - serious
     - The synthesized netlist has no scan flops, since the flow swaps them in, so patched registers would be plain
       flops on no chain. ``equiv`` and ``rtl`` run with ``scan_en`` low and would not notice.
     - Every new register is a scan flop, stitched into the chain of the nearest old register on its clock.
     - ``make check-scan`` on both 1.1 databases: 8 chains and 6,072 flops, the 6,054 of 1.0 and the 18 new ones
       (pass)
   * - E4
     - serious
     - Widening an existing packed struct with the mask bits shifts bit indices and renames dozens of synthesized
       flops, so the register names of 1.0 and 1.1 no longer match.
     - Existing registers keep their names and widths, and the masks live in new registers. ``eco/masks/points.py``
       compares the register names of the two syntheses and stops on any name that 1.1 loses.
     - The comparison in the ECO stage: 6,054 names kept and 18 added. ``make masks-selftest`` fails on a netlist with
       one register renamed (pass)
   * - E5
     - serious
     - The plan put 1.1 in ``rtl/``, so ``make`` would synthesize 1.1 and could no longer rebuild release 1.0's
       databases.
     - ``rtl/``, ``design.json``, the flow and the 1.0 configurations stay as committed. 1.1 is a patch in ``eco/``
       applied to a copy (``make r11-source``), with its own design file, configurations and folders.
     - The ``make signoff`` run of a clean checkout of a6eb087: release 1.0's four databases equal
       ``eco/masks/release_1.0.sha1``, and the 1.1 databases those of the staged run (release record) (pass).
       ``make release-1.1`` rebuilds release 1.1 and compares its databases with ``eco/masks/release_1.1.sha1``

Spare cell review (release 1.2)
-------------------------------

The plan of release 1.2, which places spare cells in both routed 1.1 revisions and then makes revision 1.2 in metal
only on those spares, was read against the requirements and the project as built at release 1.1 (interface,
specification, the functional ECO's record and scripts, the sign-off configurations, ``csr`` and ``def_tx``, the
testbench's drivers and the clock tree and scan checks). The covers below ran in the staged run of release 1.2
(runs/metal_eco.rst), and again in the clean-checkout ``make signoff`` of release 1.2 (release record), which
ended with both 1.2 revisions at ``SIGNOFF PASS`` on databases of the same SHA-1.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - A flag placed beside the output logic hangs on ``def_tx``'s gated clock, which stops while ``def_tx`` is idle.
       After a held frame drains, a ``CLEAR_COUNTERS`` write reaches no clock edge and STATUS bit 4 stays 1. ``csr``,
       which holds the clear, the counters and the read data, sits far from ``def_tx``, and two nets would cross the
       die.
     - The flag is a register in ``csr`` beside the counters, on the ungated ``clk`` and cleared by the counters'
       clear. The metal stage finds its clock leaf through a counter register and refuses a leaf behind a clock gate
       or the divider.
     - The ``held_drained`` case and its testbench run (a held frame, drained, 20 idle cycles, the clear, then STATUS
       bit 4 reads 0), the ``held_gated_clock`` fault entry, and ``equiv`` and ``rtl`` of both 1.2 sign-offs (pass)
   * - G2
     - serious
     - ``bench`` counts only the twelve runs, the mask runs are an extra bench, and the twelve never read STATUS
       bit 4. A ``[[fault]]`` of the new logic that only ``bench`` could catch passes it, and the ``faults`` check
       then fails every configuration that carries the entry.
     - The twelve runs check STATUS bit 4 against the model. A fault that only the mask runs see gets an entry whose
       ``command`` runs them on the planted copy. Each entry is tried once on a scratch copy before it is committed.
     - The ``faults`` check of the 1.1 configurations (13 of 13) and of the 1.2 configurations (10 of 10 in every run,
       23 of 23 with the release entries on a scratch copy and in both ``--release`` runs of release 1.2) (pass)
   * - G3
     - serious
     - A metal-only stage can neither insert diodes nor place fill again, yet rerouted long nets break antenna rules
       again, as four inputs did in 1.0's 115 MHz GDS (ratios 203 to 205 of 200). Either the antenna checks fail or
       ``base_layers`` does.
     - Every cluster holds spare antenna diodes. The metal stage is a script of its own without fill removal,
       detailed placement, fill placement or diode insertion. It repairs antennas only with spares, layer changes and
       reroutes, and compares every instance with the spares database before it writes GDS.
     - ``frozen`` with ``base_layers`` (7 of 7 in both 1.2 sign-offs), sign-off's antenna check, and the strict
       antenna deck on both 1.2 GDS (0 items). In the base a spare diode mended the one net that broke the rule (pass)
   * - G4
     - serious
     - The 115 MHz revision has 34 ps of setup slack and its skew is 48 ps under the limit. In 1.1 the router's new
       wires cost an untouched labeler path 37 ps, and a metal change that may not size cells has no fix for such a
       loss.
     - A repair round on the spares database (sizing and hold buffers, inside the 4%) reaches a margin, stated in
       advance, that the metal change may spend. Clusters are kept off cells on paths with less than about 100 ps of
       slack, and slack and skew are recorded for each stage.
     - The checks of both spares databases and the slack table of the metal ECO record: the metal change moved the
       115 MHz revision's setup slack from +0.0547 to +0.0547 ns and its skew by 0.1 ps (pass). The clock nets first
       had to lose their non-default rule, since the router rerouted the whole tree each time it ran
   * - G5
     - serious
     - The clock tree check fails on any register clock pin that sees no clock, so the tied clocks of about 40 spare
       flops fail ``make signoff`` at its checks.
     - One list of spare flops, made by the naming query, is read by both the scan and the clock tree checks. Both
       still fail on any other register that is off a chain or unclocked.
     - The scan and clock tree checks on both 1.2 databases (6,073 flops on the chains, 31 spares listed) and their
       selftest, in which a working flop with a tied clock fails (pass)

The same review asked that the content stamps which replace make's dates leave out the extraction's date header.
``scripts/content_stamp.py`` hashes each SPEF without its ``*DATE`` line, and the closure ECO, both 115 MHz rounds,
both 1.1 repair rounds and the views depend on those stamps. Sign-off run again on an unchanged database therefore
remakes none of them: a second ``make signoff`` in the built checkout of release 1.2's clean run signed off again,
found every stamp unchanged and rewrote no database (release record).

Low-power review (release 2.0)
------------------------------

The plan of release 2.0, a new layout of revision 1.2 with register-bank clock gates, a clock tree sized for power
and the spare fabric placed in the flow, was read against the requirements and the project as built at release 1.2
(specification, interface, RTL, the clock-tree scripts and records, the spare and metal-change scripts, the 1.2
configurations and the 1.2 testbench). CLEAR_COUNTERS, the resets alone and together, frame starts, the divider and
scan shift were worked through the gating rule and gave no failing case. The covers below are those of the release
run of 2.0. A cover that has not yet run there is marked open.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - serious
     - With the trunk's non-default rule kept, the route step of a metal change destroys and reroutes every ruled
       net, so every metal change reroutes the trunk. In 1.2's first trial that took 115 MHz setup from +0.034 to
       -0.173 ns and hold to -0.098 ns with no sizing allowed. The metal stage also found its clock leaf through a
       counter register, which 2.0 may gate, and a read-data register by a name that changes when the hold
       multiplexer goes.
     - A metal change reroutes only what it changes, or each revision's closure keeps a stated reserve for a full
       reroute of the ruled nets. A rehearsal on a scratch copy of each 2.0 database (ID minor revision in metal, one
       spare flop on a leaf found from the ``clk`` port through no gate, to the core reset and into a scan chain)
       passes slack, frozen with ``base_layers``, and antenna in ``make signoff``.
     - The rehearsal's checks in the release run (open). The route step of a metal change holds every ruled net that
       the change does not touch at its width and wires. On a trial database with the rule on 323 nets, the full
       reroute gave 263 of them new wires. With the nets held, only the 28 changed nets and three neighbours were
       rerouted, every ruled net kept its wires, and endpoints off the changed nets moved by at most 4.3 ps
   * - P2
     - moderate
     - Synthesized flop names carry the cell type (``$_DFFE_PN0P_``). With the hold multiplexer gone a register
       becomes ``$_DFF_PN0_``, so a whole-name comparison reports every gated register lost and added and hides a
       real loss.
     - The comparison strips the type, reports a type change once per bank, and fails on any other lost name or on
       a change beyond the enable.
     - ``make registers-r12``: of 1.2's 6,073 registers 6,053 kept, 3,081 in 48 banks with a new cell type, 96
       added, and the 20 that the repairs of revision 1.2 remove listed with their reasons in
       ``releases/registers_2.0_removed.txt``. ``make registers-selftest`` with its four cases, one a stale line of
       that list (pass)
   * - P3
     - moderate
     - Duty measured as value changes selects banks that load every cycle and change rarely (search_array's totals
       and differences on a blank tile, csr's counters). Their gates stay open, and the predicted saving never
       appears at sign-off.
     - Duty is the share of cycles in which the planned enable is true, simulated on the 1.2 RTL with the workload,
       beside the value-change share. ``clk_ctl`` registers count at half rate.
     - runs/power.rst: the prediction by bank against the sign-off power figure (open until the release run)
   * - P4
     - moderate
     - A second gate on a gated unit's branch adds 0.15 to 0.3 ns at slow, since the gate cannot drive a leaf within
       the 150 ps pin slew at typical and needs a buffer below it, and downsizing a leaf from ``buf_16`` to ``buf_4``
       adds about 0.085 ns, against 0.436 ns of insertion headroom and 83 ps of skew headroom in 1.2. The 115 MHz ECO
       cannot touch the tree.
     - A latency budget per clock path before the RTL. No register sits behind two gates: a bank gate in a gated
       unit takes the unit's activity into its enable and hangs from the ungated tree.
     - The clock-tree check and sign-off's ``clocks`` on both 2.0 revisions, and the budget against the result in
       runs/power.rst (open)

The same review asked that the power goals be written as 0.85 of 1.2's figures (33.29 and 34.82 mW), that the
115 MHz workload keep its period, that the base aim below its goal since the ECO cannot cut clock power, and that
release 1.2 get a full SHA-1 list checked against its recorded prefixes.
