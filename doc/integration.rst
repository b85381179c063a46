Integration notes
=================

Elaenia-AOI is delivered as one hard block, and the inspection processor carries two of them, one for each camera. The
block is 2485.92 x 1553.58 um and holds its own power grid up to TopMetal1. These notes say what the chip around it
must provide and what it gets. The ports and what is seen at them are specified in the interface document.

Revisions
---------

The block ships in two layout revisions, built from one floorplan. The base runs at 110 MHz and matches the line rate
of the customer's current camera. The ECO revision runs at 115 MHz for the faster camera that is still being qualified.
It is the base's routed database after timing ECO rounds that resize, add or move at most 4% of its instances.

Each layout revision exists at two functional releases. Release 1.0 is the frozen RTL. Release 1.1 adds the class masks
of ``CONTROL`` and reads minor revision 1 in ``ID`` (interface, Registers), and is made from each 1.0 database by a
functional ECO, followed by a repair round on sign-off's extraction of the patched database. Release 1.2 adds
``STATUS.OUTPUT_HELD`` and reads minor revision 2 in ``ID``, and is made in metal alone on spare cells that each 1.1
database receives first (see Spare cells below). Release 1.2 is the one to integrate (release record). Releases
1.0, 1.1 and 1.2 stay buildable with ``make release-1.0``, ``make release-1.1`` and ``make release-1.2``, each from its
release commit.

Release 2.0, in work and not yet signed off, is a new layout of revision 1.2 to drop in where 1.2 was: the same
ports, pins, pin order, outline and SRAM placement, and a LEF abstract equal to 1.2's but for antenna figures, at no
more than 85% of 1.2's power on the workload in each revision. Its function is 1.2's with six defects mended (the
specification lists them under Revisions), which only inputs that 1.2 mishandled can tell apart: overflow tiles keep
the camera's pace, a frame cut by a restart frees its ring rows and reference queue entry at once, a band's blobs
always take their own frame's masks, and a beat with two line errors counts two. Its clock gates and sized tree change
the clock insertion delay at the registers, which stays within the specification's 2.7 ns, and the Liberty views
will carry the new timing. Its spare fabric has 1.2's mix of cells in 34 clusters (1.2: 32), on sites chosen from
2.0's own placed database and placed by the flow ahead of the clock tree, so the clusters do not stand where 1.2's
did; both 2.0 revisions have them at the same sites.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - Revision
     - Clock period
     - Release
     - Built by
     - Layout variant
   * - Base
     - 9.091 ns (110 MHz)
     - 1.2
     - ``make r12_base``
     - ``r12_base``
   * - ECO
     - 8.696 ns (115 MHz)
     - 1.2
     - ``make r12_eco115``
     - ``r12_eco115``
   * - Base
     - 9.091 ns (110 MHz)
     - 1.1
     - ``make r11_base``
     - ``r11_base``
   * - ECO
     - 8.696 ns (115 MHz)
     - 1.1
     - ``make r11_eco115``
     - ``r11_eco115``
   * - Base
     - 9.091 ns (110 MHz)
     - 1.0
     - ``make eco``
     - ``closure``
   * - ECO
     - 8.696 ns (115 MHz)
     - 1.0
     - ``make eco115``
     - ``eco115_r2``

All six have the same pins, pin order, outline, supply straps, SRAM placement and clock tree cells, so one chip
floorplan takes any of them. The two layout revisions differ in the clock period and the port budgets that follow from it, in the
cells of the timing ECO, and so in the netlist, the GDS, the parasitics and the timing views. ``make views`` compares
the pin orders and stops if they differ. The figures that each reaches at sign-off are in the run records of the
closure (base), of the timing ECO and of the functional ECO.

Clock and control phase
-----------------------

The block takes one clock, ``clk``, at the southwest end of the south edge. The register clock ``clk_ctl`` is made
inside the block by a clock gate and rises with every other rising edge of ``clk``. The chip's register master
therefore runs on ``clk`` and uses ``ctl_phase`` as its clock enable, so that every AXI4-Lite transfer spans two
``clk`` cycles. No path of the block crosses to another clock.

The clock tree inside the block has an insertion delay of at most 2.7 ns and a skew of at most 0.6 ns at the slow
corner, SRAM clock pins included. Each Liberty view gives the block's own insertion delay at its corner, as its
``clk`` pin's minimum and maximum clock tree path, and the chip's tree must balance ``clk`` at the block's pin against
it.

Resets
------

``rst_n`` resets the core and ``ctl_rst_n`` the control registers, their AXI4-Lite port and the divider. Both are asynchronous
and pass through two-stage synchronizers on ``clk`` inside the block.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - What the chip must do
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Hold it low with ``clk`` running. Restart the reference reader with it, at the first line of the reference frame
       that pairs with the camera's next frame, since the block discards reference beats until the next ``s_ref_tuser``
   * - ``ctl_rst_n``
     - 4 ``clk`` cycles
     - Hold it low with ``clk`` running. Start no AXI4-Lite access until ``awready``, ``wready`` or ``arready`` can rise
       again

Each reset pin has the budget of any other ``clk`` port (half a period), and the block bounds the chip's delay and its
own wire to the first synchronizer stage together by one ``clk`` period.

Ports
-----

Every port budget is a share of the period of the port's clock, counted from the mean clock arrival at the block's
registers. The table gives the longest delay outside the block, for inputs before and for outputs after the clock edge.
The shortest is 0 ns for every port. The budgets assume that every input is driven by ``sg13g2_buf_4`` and every output
loads 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Clock
     - Share
     - Base
     - ECO
   * - ``s_pix_*``
     - ``clk``
     - 45%
     - 4.091 ns
     - 3.913 ns
   * - ``s_ref_*``, ``m_def_*``
     - ``clk``
     - 40%
     - 3.636 ns
     - 3.478 ns
   * - ``s_csr_*``
     - ``clk_ctl``
     - 50%
     - 9.091 ns
     - 8.696 ns
   * - ``ctl_phase``, ``rst_n``, ``ctl_rst_n``, ``scan_*``, ``test_mode``
     - ``clk``
     - 50%
     - 4.545 ns
     - 4.348 ns
   * - every port in scan shift
     - ``clk`` at 25 MHz
     - 50%
     - 20 ns
     - 20 ns

The camera stream cannot be held off, and ``s_pix_tready`` is only a status. The reference reader must deliver one beat
per cycle whenever ``s_ref_tready`` is high, because the ring is refilled between bands at that rate, and a reference
frame must have as many lines as its live frame. After a restart the source may finish the cut frame's reference frame,
or end it at any beat by starting the next one. A ``tuser`` inside a line counts one line error, one at a line start
none. The defect stream may be held off for any time. Records are then
dropped and counted, and each band is still covered by one status record.

The signal pins sit on the die edge, on Metal2 on the south and north edges and on Metal3 on the west edge. The east
edge has none.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Edge
     - Pins, from the west or south end
     - Layer
   * - South, west end
     - ``clk``, ``rst_n``, ``ctl_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - Metal2
   * - South, east end
     - ``s_csr_*``, ``ctl_phase``
     - Metal2
   * - West, lower part
     - ``s_pix_*``
     - Metal3
   * - North, east of the ring
     - ``s_ref_*``, then ``m_def_*``
     - Metal2

The pin order file of each revision gives every pin's edge, order along the edge, layer and position.

Loads, transitions and antennas
-------------------------------

Every output of the block is driven by a buffer, and every input except ``test_mode`` (11 gates) reaches one gate,
a buffer or a hold delay cell where the flow added one. The chip may hang on each pin what these cells allow, less
what the block already puts on the net. The figures below come from ``make views`` on the release 1.0 databases of
both revisions (the ``make signoff`` run of a clean checkout of 627399d, in the release record). The limits agree
between the two revisions to 1 fF, and the antenna figures differ where the ECO added hold delay cells.

Each output pin of the Liberty views has a ``max_capacitance``. It is the driver's own limit in the kit's Liberty
(0.3 pF for ``sg13g2_buf_1`` and 1.2 pF for ``sg13g2_buf_4`` at every corner) less the capacitance of the net
inside the block, wire and coupling, as sign-off's SPEF of that corner gives it. No output net has a load pin inside
the block. The table gives the smallest value of each group.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Outputs
     - Driver
     - slow (pF)
     - typ (pF)
     - fast (pF)
   * - ``m_def_*``
     - ``sg13g2_buf_1``
     - 0.238
     - 0.245
     - 0.251
   * - ``s_csr_*``
     - ``sg13g2_buf_1``
     - 0.262
     - 0.266
     - 0.270
   * - ``ctl_phase``
     - ``sg13g2_buf_1``
     - 0.253
     - 0.258
     - 0.263
   * - ``s_pix_tready``, ``s_ref_tready``
     - ``sg13g2_buf_1``
     - 0.297
     - 0.298
     - 0.298
   * - ``scan_out[7:0]``
     - ``sg13g2_buf_4``
     - 1.196
     - 1.197
     - 1.197

These are limits, not budgets. At the slow corner a ``sg13g2_buf_1`` output reaches a transition of 1.88 ns at
0.3 pF, and the port budgets hold for the 20 fF load that the specification assumes.

Each input pin has a ``max_transition`` of 2.507 ns at every corner. It is the smallest limit among the cell inputs
that the pin drives, and every cell input of the kit's Liberty, like the library's default, has that value, the edge
of the cells' tables. It holds at the first gate, so the chip should keep some margin for the block's own wire, which
is largest on ``test_mode`` (0.80 pF of input capacitance with its gates and diodes) and ``ctl_rst_n`` (0.12 pF).

The abstract gives every pin its antenna figures in square microns: the block's own metal and cuts on each layer that
are joined to the pin when that layer is made (``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA``), the gate area
behind an input (``ANTENNAGATEAREA``), the diffusion of the driver of an output and of any diode on the net
(``ANTENNADIFFAREA``), and the largest cumulative ratio that the block's own wiring gives a gate behind the pin, layer
by layer (``ANTENNAMAXAREACAR``, ``ANTENNAMAXCUTCAR``). ``elaenia_aoi_antenna.csv`` lists the same figures for each
pin, with the first cell behind each input. The 27 inputs that reach no cell (unused bits of ``s_csr_awaddr``,
``s_csr_araddr``, ``s_csr_wdata`` and ``s_csr_wstrb``) have no gate area.

The kit allows a cumulative ratio of 200 between the metal joined to a gate and the gate's area for as long as no
diffusion is joined to the net (``ANTENNACUMAREARATIO`` in the technology LEF, rule Ant.b of the kit's antenna deck).
An input of the block has no diffusion inside the block, apart from the diodes that the flow placed on a few, so the
chip's wire to the pin charges the gates behind it until the chip's own driver is joined. For example, a
``sg13g2_dlygate4sd3_1`` input (0.1092 um²) allows 21.8 um² of metal, which is 109 um of minimum-width Metal2 to
Metal5 or 13 um of TopMetal1, and the block's own share comes off that. The column ``chip_metal_um2`` of
``elaenia_aoi_antenna.csv`` is what remains for the chip on each input, and the next two columns give it as a length
of Metal2 and of TopMetal1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Inputs with gates (of 205 inputs)
     - Base
     - ECO
   * - Count, and with a diode inside the block
     - 178, 7
     - 178, 21
   * - First cell ``sg13g2_dlygate4sd3_1`` (0.1092 um²)
     - 85
     - 129
   * - First cell ``sg13g2_buf_1`` (0.1807 um²)
     - 86
     - 45
   * - Median gate area
     - 0.1807 um²
     - 0.1092 um²
   * - Metal2 left for the chip on inputs without a diode, median and smallest
     - 140 um, 28 um (``s_csr_bready``)
     - 94 um, none
   * - Inputs without a diode and with less than 100 um of Metal2 left
     - 77 of 171
     - 99 of 157
   * - Inputs over the ratio from the block's own wire
     - none
     - 4, at 203.5 to 205.3

In release 1.0 of the ECO revision ``s_ref_tdata[58]``, ``[59]``, ``[62]`` and ``[63]`` each run about 105 um on the
block's own Metal2 from the pin to a hold delay cell, which puts them at 203.5 to 205.3 before the chip adds any wire.
Release 1.1 puts an ``sg13g2_antennanp`` beside the hold delay cell of each of the four, so that their gates are
protected from the first layer. Other inputs get no diode inside the block. A diode on each of the 178 would take most
of the change budget of the functional ECO (0.5% of about 57,000 instances) and add 1.1 fF to each pin, while the
abstract gives the chip's router what it needs to place a diode on its own side, beside the wire that needs it. For
every input without a diode, the chip's router must either join the driver on the lowest layer
of the route, so that no wire on a lower layer reaches the pin first, or place an ``sg13g2_antennanp`` beside the pin
on its side, or repair with the abstract's figures, which OpenROAD reads. A gate of the chip on one of the block's
outputs is protected by the block's driver from the layer on which the chip's route reaches the pin.

Power
-----

The block's supply pins are its vertical TopMetal1 straps, 41 for ``VDD`` and 41 for ``VSS``, 4 um wide and 60.48 um
apart within each net. The first ``VSS`` strap is centred at x = 22.08 um and the first ``VDD`` strap at x = 30.08 um,
and each runs from about y = 11 um to y = 1542 um. The pin order file lists every strap.

TopMetal2 belongs to the chip. Its horizontal straps must cross the block every 150 um, the first centred 75 um above
the block's south edge, and join both nets' straps with vias at every crossing. That gives 10 crossings on each strap
and 410 feed points a net. The block's IR-drop figure holds for exactly these feed points. A chip with another pitch or
offset must have it computed again (``make power-sources`` with the chip's pitch and offset, then sign-off's IR check).

The drops of the two levels add. At the sign-off of the base in the ``make signoff`` run of commit 77d13a4 (run record of
the closure) the block's own grid dropped 0.057% (0.69 mV) on each rail from the feed points to its cells, with the workload drawing
39.2 mW at 110 MHz. The specification's limit for the block's grid is 2%. For example, a chip that allows 2% at every
cell may drop up to 1.94% from its pads to the crossings above a base block.

Layers
------

Signals inside the block route on Metal1 to Metal5, and the grid uses Metal1, Metal5 and TopMetal1. The abstract blocks
Metal1 to TopMetal1 over the extent of the block's shapes, which on the closure database ends 4.2 um short of the east
edge. The chip routes over the block on TopMetal2 only, and it reaches the signal pins from outside the outline.

Test
----

In scan shift ``test_mode`` and ``scan_en`` are held high and ``clk`` runs at 25 MHz. Test mode opens every clock gate,
the divider too, and takes the reset synchronizers out of the path. The eight chains run from ``scan_in[i]`` to
``scan_out[i]`` and hold every register of the block. In operation both ``test_mode`` and ``scan_en`` must be tied low.

Spare cells
-----------

From release 1.2 both layout revisions carry clusters of spare cells (32 in 1.2, 33 in 2.0), so that a change found
once the base layers are fixed can be made in metal alone. The clusters sit at the same places in both revisions of
a release, so one metal fix serves both: in 1.2 on sites that were free in both 1.1 layouts, in 2.0 on sites free in
its placed database, ahead of the tree (``make spares-fabric`` writes the list again from it). They are spread over the standard-cell area and are denser by csr, def_tx,
pix_rx, ref_rx, the labeler's control, the tracker and the argmin. They keep out of the macro halos (20 um), out of the
channels in front of the SRAM pins (60 um deep), where the routing is tight, and 4 um away from every cell on a path
with less than 100 ps of setup slack at 115 MHz. Every register lies within 450 um (Manhattan) of a spare flop, and
half of them within about 130 um. The map is in the metal ECO's run record.

Each cluster ``NN`` holds 20 cells, named ``spare_cNN_<role>``:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Role
     - Cell
     - Note
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - scan flop with reset, the flow's own kind
   * - ``inv0``, ``inv1``
     - ``sg13g2_inv_1``
     -
   * - ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     -
   * - ``and2``, ``or2``
     - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     -
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - also an AND2 with one input on a tie
   * - ``a21oi``, ``o21ai``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - a NOR2 or NAND2 with two inputs joined
   * - ``buf``
     - ``sg13g2_buf_2``
     - drives a long new net
   * - ``delay``
     - ``sg13g2_dlygate4sd3_1``
     - hold repair
   * - ``diode0``, ``diode1``
     - ``sg13g2_antennanp``
     - antenna repair, since a metal change cannot add a diode
   * - ``tie0`` to ``tie3``
     - ``sg13g2_tielo``
     - drive nets ``spare_cNN_low0`` to ``low3``, at most eight inputs each

Every input of a spare, the flop's ``CLK``, ``RESET_B``, ``SCE`` and ``SCD`` included, is tied low by its cluster's tie
cells, and every output is open. A spare is free while all its inputs are on its cluster's tie nets. The spares are
``dont_touch`` in the database, so no repair sizes or removes them.

A metal change takes free spares by name, nearest the point that it changes, moves their inputs from the tie nets to
the nets that they read and gives their outputs new nets. A spare flop joins a leaf of the clock tree that has room
for another sink (Liberty's fanout limit of 8), the reset and scan-enable nets of a register beside it, and the scan
chain after its nearest register on the same clock. The clock tree's nets have no non-default routing rule from
release 1.2 on, because the router rips up every net with such a rule whenever it runs, so a metal change reroutes only
the nets that it changes. Where a rerouted net breaks the antenna rule, a spare diode of the nearest cluster joins it.
The stage then compares every instance, fill included, with the spares database before it writes the GDS. Release 1.2's
own change (``eco/spares/metal.tcl``) is the worked example, and its run record lists the spares that it used.

Views
-----

``make views`` writes the views of both revisions into ``build/views/<variant>/``. It needs each revision's routed
database and the parasitics of that revision's own sign-off run, and it stops when either is missing or the parasitics
are older than the database. It also stops when a signal pin lacks its antenna figures in the abstract or its limit in
a Liberty view. ``REVISION_VARIANTS`` names the revisions when another list is wanted.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``elaenia_aoi.gds``
     - Layout, the flow's final GDS with the SRAMs merged in
   * - ``elaenia_aoi.lef``
     - Abstract with the signal pins and their antenna figures, the supply straps as pins and obstructions on Metal1
       to TopMetal1
   * - ``elaenia_aoi_antenna.csv``
     - Antenna figures of each pin, with the first cell behind each input and the driver of each output
   * - ``elaenia_aoi.v``
     - Gate-level netlist without supply pins and without fill and decap cells
   * - ``elaenia_aoi_<corner>.lib``
     - Timing model of mode func at each corner, with ``max_capacitance`` on outputs and ``max_transition`` on inputs
   * - ``elaenia_aoi_<corner>.spef``
     - Sign-off's extracted parasitics at each corner
   * - ``elaenia_aoi_func.sdc``, ``elaenia_aoi_shift.sdc``
     - Constraints of the two modes, for the netlist
   * - ``elaenia_aoi.pins``
     - Pin order

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 24

   * - Corner
     - Cells
     - SRAMs
     - Parasitics
   * - ``slow_1p08V_125C``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - maximum RC
   * - ``typ_1p20V_25C``
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - typical RC
   * - ``fast_1p32V_m40C``
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - minimum RC

The kit characterizes its fast SRAM views at -55 C and its fast cells at -40 C, and the corner takes its name from the
cells. Each Liberty view is written in an OpenROAD session of its own, since with several corners loaded the fast view
gets the slow corner's delays. The views are written without the board's driving cell, which the model would otherwise
count into every arc, and they keep the block's 5% OCV derates, so the chip should not derate the block's arcs again.
``test_mode`` and ``scan_en`` are held low in mode func and have no arcs. Scan shift is timed on the netlist. The chip
must time the views with propagated clocks, because with an ideal clock OpenSTA takes the block's insertion delay off
its arcs.

In the Liberty views the AXI4-Lite ports are related to ``clk``, because ``clk_ctl`` is made inside the block. Their
arcs apply at the ``clk`` edges that end a cycle with ``ctl_phase`` high. The chip therefore times the paths between
these ports and its register master over two ``clk`` cycles (``set_multicycle_path 2 -setup`` and ``1 -hold``), which is
right only because the master is enabled by ``ctl_phase``.

The delivered SDC reads alone and gives every delay as a number. It is generated from the mode's own constraints by
a script that expands their variables and procedures. Each port budget counts from a named register
(``-reference_pin``) whose clock arrival lies nearest the mean of all registers at every corner, so the SDC applies to
the netlist with its SPEF and not to the abstract. On the closure database, OpenSTA with the delivered netlist, SPEF
and SDC gave every setup and hold slack of both modes at the three corners within 3 ps of the block's sign-off.
