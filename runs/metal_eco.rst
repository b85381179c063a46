Spare cells and the metal change of release 1.2
===============================================

Release 1.2 gives both routed 1.1 revisions a fabric of spare cells, and then makes specification revision 1.2
(``STATUS.OUTPUT_HELD`` and ID minor revision 2) in metal alone, on those spares, to show that they serve. Each
revision takes three scripted stages on top of its 1.1 database: the insertion of the fabric
(``eco/spares/insert.tcl``), a repair round on sign-off's extraction of the insertion (``eco/masks/repair.tcl``, the
1.1 round with stated margins) and the metal change (``eco/spares/metal.tcl``). The first two give the base layers of
1.2, the *spares database*; the third changes only wires and the connections of spares. Figures below come from the
staged run of these scripts at commit d4533f4 (cbbf343 for the reset check), stage by stage on 1.1 databases with the
SHA-1 of ``eco/masks/release_1.1.sha1``, with 7 threads a revision, as ``make signoff`` runs them.

The fabric
----------

``eco/spares/fabric.py`` designs the fabric from the two 1.1 layouts, surveyed by ``eco/spares/survey.tcl`` on
sign-off's extraction of each (every cell with its worst setup and hold slack, every row and macro). A site is a
candidate only if it holds fill in both revisions, so the clusters stand at the same places in both and one metal fix
serves both. It keeps out of the macro halos (20 um), out of the channels in front of the SRAM pins (60 um deep,
the whole channel between facing banks), and 4 um away from every cell whose setup slack is under 100 ps at 115 MHz
(539 cells, all in the 115 MHz revision; the base has none). That leaves 797,932 of the 902,465 sites that are free
in both revisions.

Thirteen clusters sit where later changes are most likely: three by csr, two by def_tx's control and one by its
output FIFO, two by pix_rx, one by ref_rx, two by the labeler's control, one by the tracker and one by the argmin, each
at the centre of a k-means group of that logic's registers. The other nineteen go where they most lower the sum of
the fourth powers of every register's distance to its nearest spare flop. The fourth power weighs the farthest
registers most without letting those in the ring's channel, which no cluster may enter, draw every cluster, as the
farthest-register rule did (it spent seven clusters along that channel). Each cluster's cells go on the free sites
nearest its centre, the flop first, within 17 to 27 um of it.

Each cluster holds 20 cells: a scan flop with reset (``sg13g2_sdfrbpq_1``, the flow's kind), two inverters, two NAND2,
two NOR2, an AND2, an OR2, a MUX2, an AOI21, an OAI21, a ``buf_2``, a hold delay cell (``dlygate4sd3_1``), two antenna
diodes and four ``tielo`` cells, each tie driving at most eight of the cluster's 32 inputs (Liberty's fanout limit).
The list is ``eco/spares/clusters.tsv``, which ``make spares-fabric`` writes again from the surveys and compares.

The count is 640 cells, 1.12% of the base's 57,092 placed cells. It is set by the spread, not by the count of a
change: 32 clusters put every register within 439 um of a spare flop (median 131 um, 90% within 220 um, the farthest
in the ring's channel), and a cluster holds enough gates for a change of the size of release 1.2's (15 spares) with
one or two clusters beside it. ``make spares-distance`` measures it on both spares databases with
``scripts/spare_distance.tcl`` against the stated 450 um.

.. image:: metal_eco_spares.png

The map shows every spare highlighted on the 1.2 base, and in a second colour the fifteen that its metal change uses:
twelve by csr's corner at the bottom right, the diode among them, and three by def_tx's output FIFO. The second
picture is csr's corner of the same database, with the used spares and the new nets highlighted. Both come from
``make spares-images`` (``eco/spares/spare_image.tcl``).

.. image:: metal_eco_change.png

Insertion and repair
--------------------

The insertion removes fill only where a spare goes (778 fill cells in each revision), places the clusters with every
existing cell locked, ties every spare input, including the flop's clock, reset, scan enable and scan data, to its
cluster's tie nets, leaves every output open and marks every spare ``dont_touch``. It routes the 128 tie nets, lets
the router repair antennas, fills the gaps again and writes the database.

The first trial routed only the tie nets. The detailed router then ripped up and rerouted all 318 clock nets, which
carry a non-default rule, and nothing else but three signal nets, and its antenna repair put six diodes on two clock
trunks. On the result, sign-off's slack check read 115 MHz setup at -0.173 ns and hold at -0.098 ns, and the repair
round could not mend setup by sizing (-0.207 ns after it). A metal change would have rerouted the whole tree again,
with no way to repair what that moved. Taking the rule off the clock nets only while the router ran made it flag some
530 spacing violations on their wires and reroute them anyway, and marking their wires as fixed left pins unreached
(DRT-0206). The insertion now takes the non-default rule off the clock nets for good and routes them once more with
the tie nets. From then on the router keeps the tree's wires like any signal net's, so the repair round and the metal
change route only what they change. Sign-off's checks of the clock tree (slew, skew at the port registers, insertion)
pass on the result, and the frozen check finds the tree's cells, places and sinks unchanged.

The repair round runs on sign-off's extraction of the insertion database and repairs only where a path misses a
margin stated before the metal change: 50 ps of setup at the revision's own clock and 30 ps of hold, with sizing and
hold buffers only. Both revisions met those margins after the insertion, so no timing repair ran. In the base one
net, ``u_def_tx.band_done``'s register output (800 um long, down to csr), came out at 300.8 fF of its driver's 300 at
sign-off. The resizer's own reading of the wires (0.30 pF) did not flag it, even with a 2% margin on capacitance, so
the round takes that driver to the next size (``sdfrbpq_1`` to ``sdfrbpq_2``, limit 600 fF), named in
``eco/spares/spares.mk``, and does nothing else.

Timing, skew and changes by stage
---------------------------------

Sign-off's slack check, worst over both modes and all corners (setup at the slow corner, hold at the fast one), and
sign-off's clock skew at the registers. The 1.1 figures are those of its release.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - Stage
     - Base setup / hold (ns)
     - 115 MHz setup / hold (ns)
     - Skew base / 115 MHz (ns)
     - Nets rerouted
   * - 1.1 database
     - +0.2415 / +0.0675
     - +0.0337 / +0.0675
     - 0.512 / 0.526
     - -
   * - insertion
     - +0.2471 / +0.0766
     - +0.0547 / +0.0773
     - -
     - (with the repair round below)
   * - spares database (repair)
     - +0.2462 / +0.0764
     - +0.0547 / +0.0773
     - 0.488 / 0.505
     - 620 / 609
   * - 1.2 (metal change)
     - +0.2448 / +0.0770
     - +0.0547 / +0.0774
     - 0.492 / 0.505
     - 56 / 51 (41 changed by the stage in each)

The insertion and repair rows count together, since sign-off compares the spares database with the 1.1 one: 617
and 609 nets in the insertion (the 128 new tie nets, the 318 clock nets and the signal nets that the router moved
aside for them) and 6 more in the base's repair. The project's clock-tree check, which reads latest arrivals with the
derates, gave 2.278/0.538 ns (base) and 2.293/0.552 ns (115 MHz) on the 1.1 databases and 2.264/0.517 ns and
2.276/0.530 ns on the 1.2 ones, so skew stays 83 and 70 ps under its limit of 0.6 ns, more than the 30 ps stated for
the metal change. The metal change spent 1.4 ps of the base's setup slack (+0.2462 to +0.2448 ns) and nothing measurable in
the 115 MHz revision, which kept its 4.7 ps above the 50 ps margin.

The metal change
----------------

``eco/spares/metal.tcl`` runs on each spares database, finds every object by query and says in its log why each point
was chosen. It adds, removes, moves and resizes nothing, fill included: it takes spare inputs off their ties and joins
them to nets, gives spare outputs new nets, and breaks and joins existing nets. Before it writes the database it
compares every instance (name, master, place, orientation and status, fill included) with the spares database and
stops on any difference, and it runs the antenna check. Both revisions took the same spares for the logic:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Spare
     - Use
   * - ``spare_c01_flop``
     - the ``OUTPUT_HELD`` register, the spare flop nearest the mean of csr's 224 counters (51 um)
   * - ``spare_c05_inv0``, ``spare_c05_and2``, ``spare_c05_buf``
     - the held term, ``m_def_tvalid`` high and ``m_def_tready`` low, made beside ``m_def_tvalid``'s driver in def_tx,
       where both signals pass, and driven to csr by the spare buffer
   * - ``spare_c01_nor2_0``, ``spare_c01_nor2_1``
     - the next state, NOR(``clear_counters``, NOR(flag, held)): the clear wins over a held cycle
   * - ``spare_c00_nor2_0``, ``spare_c00_nor2_1``, ``spare_c00_nand2_1``, ``spare_c01_nand2_0``,
       ``spare_c02_nor2_0``, ``spare_c01_and2``
     - the STATUS select: address bits 7:2 equal to 000110, and a read taken (1.1's ``masks_read_fire``)
   * - ``spare_c01_mux2``
     - the flag into read-data bit 4, ahead of the data register's D pin, where its hold path already passes (in a
       STATUS read the old bit 4 is 0)
   * - ``spare_c02_or2``
     - ID bit 13: 1.1's minor-revision term (``masks_read_minor``) ORed into read-data bit 13
   * - ``spare_c01_low3`` (a tie net)
     - ID bit 12: the OR input of ``masks_read_data_12`` that took the minor-revision term, now tied low

The flag's clock is the leaf ``clknet_leaf_28_clock_tap_blob_1_net`` of counter 175, which had room for another sink
and whose path to the ``clk`` port passes buffers only (the stage refuses a leaf below a clock gate or the divider).
Its reset and scan enable are the nets of that counter's trees with room. It goes into the scan chain between
counters 175 and 173, taking over the link from 175 with any hold buffers on it. The 41 nets that changed were routed
again on Metal1 to Metal5 (the stage's log lists the layers of each; sign-off's frozen check, which also counts nets
that the router moved aside, gives 51 in the 115 MHz revision). In the base the held term's net, about 1 mm from def_tx
down to csr, then broke the antenna rule, and the stage joined ``spare_c01_diode0``, 28 um from its gates, to it and
routed it again. The 115 MHz revision needed no diode. The used flop leaves the spare list, since its clock is no
longer tied.

Sign-off
--------

Both full sign-offs ran in the staged run with ``--record``, so that ``runs/signoff.csv`` holds every figure that
the clean-checkout run will be compared with:

.. code-block:: text

    SIGNOFF PASS elaenia_aoi_r12: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS elaenia_aoi_eco_r12: 31 passed; not applicable: rebuilt, levels, record

In both, ``frozen`` passed 7 of 7 items against the spares database (ports, pins, pin order, outline, clock tree with
the used flop excepted, base layers), ``equiv`` and ``rtl`` passed against the 1.2 netlist and RTL, DRC passed with the
kit's main and extra rules, LVS was clean, and ``faults`` caught the flag's 10 entries. The goals read no cell changed
by the metal stage (``metal_change=0``) and, at 115 MHz, 2.39% of the closure database's cells changed since it, of
4%. Power was 39.17 and 40.97 mW and the static drop 0.058% and 0.061% of VDD.

Both configurations then ran with ``--release`` on the same databases, side by side, from 18:34 to 18:53, nothing
rebuilt in between. That run compares every figure with the recorded rows and plants all 23 fault entries, the 13 of
the mask logic included (the kit's DRC extra rules are left out at a release of this size):

.. code-block:: text

    PASS  faults       23 of 23 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS elaenia_aoi_r12: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS elaenia_aoi_eco_r12: 32 passed; not applicable: rebuilt, levels

These are staged databases, so they do not release 1.2 by themselves. The release is the clean-checkout
``make signoff`` of 540321a, which built databases of the same SHA-1 and ended in the same verdicts, followed by the
same two ``--release`` runs on its databases (runs/release.rst).

The checks of the spares databases (``make signoff-spares_base signoff-spares_eco115``: bench, frozen, structure,
slack, clocks, electrical, placement, routing, antenna, goals) ended ``SIGNOFF PARTIAL ... 10 passed`` in both, with
576 spare cells counted (the frozen check counts no diode) and a spare share of 1.01%. ``make spares-distance`` gave::

    SPARE DISTANCE PASS: worst 438.9 um, limit 450 um      (both spares databases)

The project's own scripts on both 1.2 databases::

    SCAN SHIFT PASS: 8 chains, 6073 flops, 31 spare flops                      (each revision)
    RESET X PASS: 10 control outputs and 1 registers of .../r12_base/scan_netlist.v   (and r12_eco115)
    CLOCK TREE PASS: insertion 2.264 ns (mean 1.997), skew 0.517 ns, limits 2.7 and 0.6 ns    (base)
    CLOCK TREE PASS: insertion 2.276 ns (mean 1.998), skew 0.530 ns, limits 2.7 and 0.6 ns    (115 MHz)
    Strict antenna check: 0 items over 31 rules                                 (each revision's GDS)

The reset check watches the used spare flop, and with that flop's reset tied inactive it failed as it must
(``FAIL spare_c01_flop is x in cycle 4``). The views of both 1.2 revisions were built and checked (323 pins), and
their pin order equals 1.1's.

Stage times in the staged run, 7 threads a revision with both side by side: insertion 12 minutes, the slack check of
its extraction 5, the repair round with its report and GDS 8, the spares checks 3, the metal stage with its report
and GDS 12, the full sign-off 38 (DRC 36 of them), the own scripts 20 (the strict deck 15) and the views 10. With the
1.2 synthesis that adds about two hours to the three that rebuilding 1.0 and 1.1 takes.

What failed or went unchecked
-----------------------------

- The figures here come from the staged run of the committed scripts, stage by stage, in a checkout whose 1.0 and
  1.1 databases have the SHA-1 of those releases. Its 1.2 sign-offs recorded their figures (``runs/signoff.csv``).
  The clean-checkout ``make signoff`` of 540321a later built every database of this record with the same SHA-1
  (runs/release.rst).
- The spares databases run the checks that the metal change relies on, not a full sign-off: their DRC, LVS, power,
  IR drop, equivalence and gate-level simulation are not run (the 1.2 databases, whose base layers are theirs, pass
  all of them).
- The clock tree's nets lost their non-default rule (double spacing) in the insertion and were routed once more with
  the default rule. Sign-off's clock checks and the project's clock-tree check pass on the result, but the wider
  spacing that the rule gave the tree against coupling is gone.
- The metal stage repairs antennas with spare diodes, rerouting the net; in the staged run of the base it joined
  ``spare_c01_diode0`` to the held term's long net. It has no timing repair, since none was needed: a path that the
  change left failing would stand open with its figure. A spare delay cell for hold is in every cluster but was not
  used.
- The fault entries of the 1.1 logic run only at a release in the 1.2 configurations; all 23 entries passed in both
  ``--release`` runs above, after a first try on a scratch copy of the base configuration.
- ``make spares-fabric`` writes the cluster list again from surveys of the 1.1 databases on their own sign-off's
  extraction, which ``make release-1.1`` produces and ``make signoff`` does not; in this checkout it gave the
  committed list byte for byte.
