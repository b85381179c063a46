Spare cells and the metal change of release 1.2
===============================================

Release 1.2 gives both routed 1.1 revisions a fabric of spare cells, and then makes specification revision 1.2
(``STATUS.OUTPUT_HELD`` and ID minor revision 2) in metal alone, on those spares, to show that they serve. Each
revision takes three scripted stages on top of its 1.1 database: the insertion of the fabric
(``eco/spares/insert.tcl``), a repair round on sign-off's extraction of the insertion (``eco/masks/repair.tcl``, the
1.1 round with stated margins) and the metal change (``eco/spares/metal.tcl``). The first two give the base layers of
1.2, the *spares database*; the third changes only wires and the connections of spares. Figures below come from the
staged run of these scripts at commit 34c2786 and later, on the 1.1 databases of the clean-checkout build (SHA-1 as
in ``eco/masks/release_1.1.sha1``), with 7 threads a revision, as ``make signoff`` runs them.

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

The map shows the spare cells highlighted on the 1.2 base, the fourteen that the metal change uses in a second colour
(eleven of them by csr's corner at the bottom right, three by def_tx's output FIFO).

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
hold buffers only. Where the router's new wires broke a Liberty limit it repairs that first. In the base, one net
(``u_def_tx.band_done``'s register output, a long net to csr) came out at 300.8 fF of 300 and seven nets over the
resizer's fanout count got a buffer each (8 cells). Both revisions met the slack margins after the insertion, so no
timing repair ran.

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
     - 617 / 609 (128 tie nets, 318 clock nets)
   * - spares database (repair)
     - BASE_SPARES_SLACK
     - +0.0547 / +0.0773
     - BASE_SPARES_SKEW / 0.505
     - BASE_SPARES_NETS / 609
   * - 1.2 (metal change)
     - BASE_R12_SLACK
     - R12_115_SLACK
     - R12_SKEW
     - 41 / 41

FIGURES_NOTE

The metal change
----------------

``eco/spares/metal.tcl`` runs on each spares database, finds every object by query and says in its log why each point
was chosen. It adds, removes, moves and resizes nothing, fill included: it takes spare inputs off their ties and joins
them to nets, gives spare outputs new nets, and breaks and joins existing nets. Before it writes the database it
compares every instance (name, master, place, orientation and status, fill included) with the spares database and
stops on any difference, and it runs the antenna check. Both revisions took the same spares:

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
again on Metal1 to Metal5 (the stage's log lists the layers of each), and no antenna violation came up, so no spare
diode was used. The used flop leaves the spare list, since its clock is no longer tied.

Sign-off
--------

SIGNOFF_SECTION

What failed or went unchecked
-----------------------------

UNCHECKED_SECTION
