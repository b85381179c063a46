Elaenia-AOI specification
=========================

Elaenia-AOI is the reference-compare defect classifier of a bare-board inspection processor. It takes one line-scan
camera's image of a bare board and the CAD reference of the same board, aligns each 32 x 32 tile of the two within a few
pixels, marks the extra and missing copper, and reports the marks as blobs. The block is built in IHP SG13G2 at 110 MHz,
about 32,000 cells and eight SRAMs, and is raised to 115 MHz by timing ECO. The ports, registers and records are given in
the interface document (Elaenia-AOI interface). This document gives the function in the detail that the reference model
and the testbench need, and the implementation plan.

Frame geometry and throughput
-----------------------------

A camera line is 1024 pixels, sent as 128 beats of eight 8-bit pixels and followed by at least 32 idle cycles, so a line
takes 160 cycles. Thirty-two lines make a band (5120 cycles), and a band holds 32 tiles of 32 x 32 pixels. So the camera
sets a pace of one tile per 160 cycles, and the block must keep it. The reference arrives as 64 one-bit pixels per beat,
16 beats per line, and can be held off. A frame has ``BANDS`` bands.

Function
--------

In what follows, *live(x, y)* is the binarized live pixel at column *x* and row *y* of the frame, *ref(x, y)* the
reference pixel, and tile *t* of band *b* covers columns 32 *t* to 32 *t* + 31 and rows 32 *b* to 32 *b* + 31. A pixel is
outside the image when its column is not in 0 to 1023 or its row is not in 0 to 32 x ``BANDS`` - 1.

Binarizer
~~~~~~~~~

*live(x, y)* is 1 (copper) when the 8-bit pixel is at least ``PIXEL_THRESHOLD``.

Search
~~~~~~

Each tile is searched around a center (*cx*, *cy*). For every shift (*dx*, *dy*) with both components in -R to R
(R = ``SEARCH_RANGE``, 2 in this build), the score is the number of tile pixels where live and reference differ::

    score(dx, dy) = sum over x, y in 0..31 of live(32t + x, 32b + y) XOR ref(32t + x + cx + dx, 32b + y + cy + dy)

Reference pixels outside the image read as 0 here. The best shift has the lowest score. Ties go to the smallest
|dx| + |dy|, then the lowest *dy*, then the lowest *dx*, so a blank tile keeps its center. The tile's shift is
(*sx*, *sy*) = (*cx* + *dx*, *cy* + *dy*) of the best shift, and lies within -(6 + R) to 6 + R.

The search range is a package parameter of the RTL and of the model, and no instance overrides it. Values from 2 to 4
keep the throughput. The build uses R = 2, the value whose first synthesis came nearest the planned 32,000 cells
(runs/search_range.rst), so the largest shift is plus or minus 8.

Tracking
~~~~~~~~

The next tile's center is the tile's shift clamped to -6 to 6 in each axis. Tile 0 of a band takes as its center the
clamped shift of tile 0 of the band before it in the same frame, and tile 0 of band 0 takes (0, 0). A skipped tile
leaves the center unchanged.

Compare
~~~~~~~

With the tile's shift (*sx*, *sy*), each tile pixel is compared with the 3 x 3 neighbourhood of its reference pixel::

    N(x, y) = { ref(32t + x + sx + i, 32b + y + sy + j) : i, j in -1..1 }
    dilated = OR of N, with a pixel outside the image counting as 1
    eroded  = AND of N, with a pixel outside the image counting as 0
    extra(x, y)   = live(32t + x, 32b + y) AND NOT dilated
    missing(x, y) = NOT live(32t + x, 32b + y) AND eroded

Counting unknown pixels this way means that the image border never produces a mark. Note that this is the opposite of
the search, where outside pixels are bare.

Labeling
~~~~~~~~

The marks of each class in a tile are grouped into 8-connected blobs, within the tile only. A run is a maximal
horizontal segment of marks of one class in one row of the tile. A tile with more than 128 runs, over both classes, is
an overflow tile. Each blob has its class, its area in pixels, its bounding box in tile coordinates and the tile edges
that the box touches. A tile holds at most 128 blobs, since each blob has at least one run.

Records
~~~~~~~

The record formats and the rule for which records are sent are in the interface document (Records). A blob that touches
a tile edge is sent whatever its area, so that blobs split by tile borders can be joined outside the block.

Configuration
~~~~~~~~~~~~~

The live receiver latches ``ENABLE``, ``PIXEL_THRESHOLD``, ``BANDS``, ``AREA_EXTRA`` and ``AREA_MISSING`` at the first
beat of a frame. The copy is stored with each band of the frame as it is filled, and every later unit takes it from the
band. So a frame is processed with one configuration from its first beat to its last record, whatever software or a
control reset does meanwhile.

Revision 1.1 adds the class masks ``MASK_EXTRA`` and ``MASK_MISSING`` (interface, Registers), so that inspection
software can report one class of defect per pass on some board layers. They are latched at the same beat and stored
with each band like the rest of the configuration, and a frame with a class masked produces no blob record of that
class (Records out).

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - Module
     - Function
     - Memories
   * - ``clk_rst``
     - Divider gate for ``clk_ctl`` and ``ctl_phase``, reset synchronizers, test-mode bypass
     -
   * - ``pix_rx``
     - ``s_pix_`` slave, line and frame checks, configuration latch, binarizer, packing of 64 pixels per word
     -
   * - ``live_buf``
     - Two banks, one filling with band *k* + 1 while band *k* is read
     - 2 x RM_IHPSG13_1P_512x64_c2_bm_bist
   * - ``ref_rx``
     - ``s_ref_`` slave, ring writes, reference frame queue, holds ``tready`` low while no row is free
     -
   * - ``ref_ring``
     - 64-row ring with read capture registers and the window cut
     - 4 x RM_IHPSG13_2P_512x32_c2_bm_bist
   * - ``tile_seq``
     - Schedules the search and compare passes on the read ports, owns the tracking loop and the band deadline
     -
   * - ``search_array``
     - Window register of 2R + 1 rows and (2R + 1)\ :sup:`2` lanes of XOR, popcount and accumulator
     -
   * - ``argmin``
     - Pipelined minimum of the 25 scores (81 at R = 4) with the fixed tie-break
     -
   * - ``tracker``
     - Tile shift and next center, clamped
     -
   * - ``compare``
     - 3 x 3 dilate and erode of the aligned reference, extra and missing marks, 4-row mark FIFO, run count of
       each pass
     -
   * - ``labeler``
     - Run-based 8-connected labeling of each class within a tile
     -
   * - ``blob_table``
     - Two banks holding words A (bits 31:0) and B (bits 63:32) of each blob record at {tile parity, index}
     - 2 x RM_IHPSG13_2P_256x32_c2_bm_bist
   * - ``def_tx``
     - Area filter, overflow and band status records, ``m_def_`` master with an 8-record output FIFO
     -
   * - ``csr``
     - ``s_csr_`` AXI4-Lite slave on ``clk_ctl``, registers, reads of the status and counters kept on ``clk``
     -

Live banks
~~~~~~~~~~

A live bank holds one band as 32 rows of 16 words at address {row[4:0], word[3:0]}. Bit *j* of word *w* is column
64 *w* + *j*, so tile *t* is bits 32(*t* mod 2) + 31 to 32(*t* mod 2) of word *t*/2. Bands alternate between the banks by
a band count that runs on across frames. Band *k* is read while band *k* + 1 is written into the other bank, so the two
never meet on one port.

Reference ring
~~~~~~~~~~~~~~

The ring holds 64 reference lines of 1024 bits. Banks E0 and E1 hold bits 31:0 and 63:32 of the even beats of each line,
O0 and O1 those of the odd beats, all at address {line[5:0], beat[3:1]}, where *line* is a 16-bit count of reference
lines that runs on across frames (and restarts at 0 after a core reset). Port A writes and port B reads. Reading E0 and
E1 at one address and O0 and O1 at the same or the next address gives two neighbouring beats, 128 bits, in one cycle,
and any window of up to 40 bits lies within them. The ring cuts a 40-bit window that starts at a given column, with
zeros and an unknown flag for columns outside the image.

Band *b* of a frame needs the reference lines from max(0, 32 *b* - D) to min(32 x ``BANDS`` - 1, 32 *b* + 31 + D) of that
frame, where D = 6 + R + 1 = 9, because the compare reads one row beyond the largest shift. Rows outside the image are
never read: the read enable stays low and the window reads as zeros, unknown. A reference line *L* may be written once no
band needs line *L* - 64, that is no band that is running or waiting and no band still to come from a live frame that
has not ended or been cut. The two ports therefore never meet on one address, since a line is read only after it has
been written completely and is overwritten only after its last read.

Search array
~~~~~~~~~~~~

The search is row-parallel. In the search pass of a tile, ``tile_seq`` reads the reference rows *cy* - R to
*cy* + 31 + R of the band (32 + 2R reads, 36 at R = 2), each with a window starting at column 32 *t* + *cx* - R, and shifts them into a
window register of 2R + 1 rows. The tile's live row *y* is read together with reference row *cy* + *y* + R, so when it
arrives the window holds the rows *cy* + *y* - R to *cy* + *y* + R. Lane (*dx*, *dy*) then adds
popcount(live row XOR window row *dy* + R, columns R + *dx* to R + *dx* + 31) to its accumulator, with one register
stage between the popcount and the 11-bit accumulator.

Search reads use every other cycle of the read ports, so a search pass takes about 72 cycles and the compare keeps the
other half of the read cycles while the searches run. After the last accumulation, the argmin, the tracker and the first
read address of the next tile must reach the ring within 8 cycles. That loop gets no further stages. The search of a
band runs ahead of its compares and queues each tile's shift in a 32-entry queue.

Compare
~~~~~~~

The compare pass of tile *t* reads the reference rows *sy* - 1 to *sy* + 32 (34 reads), each with the window starting at
column 32 *t* + *sx* - 1, of which 34 bits are used. Live row *y* is read together with reference row *sy* + *y* + 1.
Each read after the first two produces one row of marks (extra and missing, 32 bits each) into a 4-row FIFO toward the
labeler. The compare issues no read while that FIFO and the reads in flight would overflow it, so it runs at the
labeler's pace.

The compare also counts the runs of the rows that it produces. Once a tile has more than 128, the labeler will report
it by one overflow record whatever its other rows hold, so ``tile_seq`` makes the next read of the pass its last and
skips the rows in between. The count is registered twice and reaches ``tile_seq`` five cycles after the read of its
row, so a few more rows of the tile may be read meanwhile. They reach the labeler after the 129th run and are dropped
there, together with the marks of the last read. Both units keep a pass bit that toggles with every tile that is
compared, so that the count of a pass that has ended cannot end the next one.

Labeler and blob table
~~~~~~~~~~~~~~~~~~~~~~

The labeler takes one run per cycle and spends no cycle on a row without marks. It keeps every open blob (one that the
previous row still touches) in registers, merges blobs there when a run joins two, and writes a blob to the table once,
when it closes, at the next free index of its tile's half. The labeler only writes port A and ``def_tx`` only reads port
B. The labeler starts tile *n* only after ``def_tx`` has finished reading tile *n* - 2, which used the same half. The
compare stalls meanwhile through the mark FIFO. After the 129th run of a tile, the labeler discards the rest of the tile
(the few rows that were read before the compare ended its pass) and reports it as overflow.

Records out
~~~~~~~~~~~

``def_tx`` reads each finished tile's blobs from the table, applies the area filter and the edge rule, and puts the
records into an 8-record FIFO toward ``m_def_``. It keeps the band status outside the FIFO as the interface document
describes. ``m_def_tready`` never reaches the camera path.

``def_tx`` clears a blob's offer when its class is masked in the finishing tile's own copy of the configuration,
ahead of the FIFO and the counts, so a masked blob is neither sent nor dropped. The two mask bits reach it with the
tile, as the area thresholds do. A table of masks by frame number would need a bound on the frame numbers in flight,
and there is none: a restart counts a new frame without adding a band, so any number of frame starts can fall within
one band's processing. In the compare and the labeler the bits only ride in the tile's information registers and enter
no logic, so they add no path to the units that set the clock.

In revision 1.2, ``csr`` keeps ``STATUS.OUTPUT_HELD`` (interface, Registers) in one register on ``clk`` beside the
counters. It is reset by the core reset and cleared by the counters' ``clear_counters``, and only the held-cycle term,
``m_def_tvalid`` high and ``m_def_tready`` low, comes from the output. The flag is kept out of ``def_tx`` on purpose,
although the output is there. ``def_tx`` runs on a gated clock that stops once its FIFO and status are empty, so a
clear written after a held frame has drained would reach no clock edge there, and the flag would read 1 until the next
frame's records arrived.

Band schedule and deadline
~~~~~~~~~~~~~~~~~~~~~~~~~~

A band starts when its live bank is full, the band before it has issued its last compare read, the reference lines it
needs are in the ring and its frame's reference frame has arrived. The ring can only take the 2D rows that band *k* + 1
adds beyond band *k* after band *k*'s last compare read, and writing them takes 32D = 288 cycles (352 at R = 4).

A band must finish before its live bank is refilled. When the live receiver accepts the first beat of band *k* + 2,
which goes into band *k*'s bank, band *k* stops. Every tile of band *k* whose compare pass has not issued its last read is
skipped. It produces no record and counts in the status record's skipped field and in ``TILES_SKIPPED``.

A restart, or a frame that ``ENABLE`` discards, cuts the frame that the live receiver is filling (interface, Live pixel
stream). The band being filled is dropped and the cut frame adds no further band, which ``pix_rx`` reports with
``frame_closed``. The rows that the dropped band would have needed are free as soon as the bands before it are done. A
frame cut before its first band is complete adds no band at all, but it is counted, so its reference frame still
arrives. ``tile_seq`` drops that reference frame's entry from the queue once the cut is known, the entry has arrived and the
bands of earlier frames are done, and its lines go into the ring as they come. Until the cut the frame is open, and its reference is held like any other
at the row of its line 0, which its band 0 would need. For example, with ``BANDS`` 3 a frame cut 34 beats into its live
line 12 has 64 lines of its reference in the ring by then. Its line 64 waits for the cut, and the rest follows at one
beat per cycle a few cycles later. Live frames and reference frames are counted modulo 16 for the pairing, so the
reference stream may trail the camera by at most 14 counted frames.

Throughput budget
~~~~~~~~~~~~~~~~~

The band period is 5120 cycles, and 288 of them (352 at R = 4) go to the ring refill, which leaves 4832 (4768). The
first search takes about 80 cycles (88 at R = 4) before the first compare starts, and later searches share the ports
with the compares. The labeler alone takes about 131 cycles for a tile of 128 runs. An overflow tile costs about the
same, whatever the number of its runs (up to 1024 over both classes), because its compare pass ends a few reads after
the row of its 129th run. The labeler then takes 128 runs and drops a few rows. The table gives the cycles
from the first row of a tile in the labeler to the first row of the next, as measured in the testbench's run
``dense_runs`` (cases ``dense_runs`` and ``overflow_tiles``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tile
     - R = 2
     - R = 4
   * - 128 runs
     - 129 to 147, 136 on average
     - 129 to 147, 137 on average
   * - 129 runs, overflow
     - 131 to 142, 134 on average
     - 131 to 142, 134 on average
   * - 160 runs, overflow
     - 132 to 140, 136 on average
     - 131 to 137, 134 on average
   * - 512 runs, overflow
     - 131 to 142, 133 on average
     - 131 to 143, 133 on average

Through compare, labeler and ``def_tx`` together, worst-case tiles take 143.5 cycles on average and 151 at most,
because a run can wait for a free blob slot and a tile for ``def_tx`` to free its half of the table. A band of
worst-case tiles therefore takes about 80 + 32 x 143.5 = 4672 cycles, which leaves 160 cycles (3.3%) at R = 2 and about
90 (1.9%) at R = 4. That is less than the plan's 8%, and it holds only for sustained worst-case tiles, which real boards
do not produce. A tile that needs more (a late reference, say) is skipped at the deadline, never stalls the camera.

For the camera this means that the line period of 160 cycles is also the block's floor. A camera that sends its lines
3.3% faster than that (about 155 cycles a line at R = 2), or a band of sustained worst-case tiles whose runs each wait
a little longer than measured, would have tiles skipped and counted in the band status, though never a lost line. The
115 MHz revision keeps the same cycle budget, so it serves a camera whose line rate rises with the clock, not one
that shortens its idle gap.

Memories
--------

Every SRAM sits behind a wrapper (``sram_1p_512x64``, ``sram_2p_512x32``, ``sram_2p_256x32``) that ties the BIST inputs
low and ``A_DLY`` and ``B_DLY`` high, and holds the memory enables low while ``scan_en`` is high. Clock-to-output at the
slow corner is 6.6 ns for the 512x32 banks, 6.5 ns for the 512x64 and 5.3 ns for the 256x32, which leaves about 1.5 ns
at 115 MHz. So every read data bit goes straight into a register placed at the macro's pins, and any mux comes after
that register. The two-port banks have no collision logic, and no address is read on one port while the other writes it.
The ring's residency rule guarantees that for the ring, and in the blob table the labeler writes one half while
``def_tx`` reads the other.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Clock
     - Source
     - Period
     - Registers
   * - ``clk``
     - port ``clk``
     - 9.091 ns (110 MHz), 8.696 ns after the ECO
     - all but ``csr``
   * - ``clk_ctl``
     - ``clk`` through the divider gate
     - twice ``clk``
     - ``csr`` and the AXI4-Lite port
   * - ``clk`` in mode shift
     - port ``clk``
     - 40 ns (25 MHz)
     - every register, all gates open

The divider is a clock gate (``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper) whose enable toggles every cycle, so
``clk_ctl`` rises with every other rising edge of ``clk`` and both clocks come from one tree. ``ctl_phase`` is the
enable, high in the ``clk`` cycle that ends with a rising edge of ``clk_ctl``. Paths between ``clk`` and ``clk_ctl`` are
timed over one ``clk`` period, and there are no synchronizers between the two clocks.

``rst_n`` resets the ``clk`` domain and ``ctl_rst_n`` the ``clk_ctl`` domain and the divider. Each passes through a
two-stage synchronizer on ``clk``, which asserts and releases it on a ``clk`` edge. The synchronized control reset
releases the divider first and ``csr`` on the following edge of ``clk_ctl``, through a third stage on ``clk_ctl``. The
minimum lengths and what each reset does alone are in the interface document (Resets). Four ``clk`` cycles cover the two
synchronizer stages with one cycle of margin on each side. No pipeline or handshake needs longer, since every register
is cleared asynchronously as soon as the synchronized reset asserts, and the control reset stops ``clk_ctl`` only after
``csr`` has been cleared.

A register cleared this way changes in the ``clk`` cycle after the synchronizer's edge, too late for the next edge.
So no register samples a value across the resets in that cycle. ``csr`` passes the frame configuration and the
counter clear toward the core, and the words of its ``clk`` registers (counters and ``STATUS``) toward the read data,
through ``reset_mask``, one kit cell a bit, whose select is the synchronized reset itself. While that reset is asserted
the crossing carries the reset value, which is also what the cleared registers settle to, so nothing changes at the
ports and the select path is an ordinary timed path. Sign-off's timer leaves clear arcs out of its paths, so the
project's reset arcs check (``make check-reset-arcs``) shows the rest. On each routed revision, at the slow, typical and
fast corners with sign-off's parasitics, it times every path from either synchronizer through a clear arc, first with
the masks free, where the crossings must show paths, then with every mask cell held at its reset input, where they
must show none. What remains, the core reset's registers into the SRAM pins, is judged for setup and hold, and the
check fails on negative slack. An endpoint that the same reset holds in reset ignores its data and is left out, and so
is a clock gate whose registers it all holds.

Scan is full: every register is a scan flop, in 8 chains balanced by placement. ``test_mode`` opens every clock gate,
including the divider (so ``clk_ctl`` equals ``clk``), and takes the reset synchronizers out of the path. Each unit that
idles (``search_array``, ``argmin``, ``compare``, ``labeler``, ``def_tx``) has its own clock gate. The modes are func
and shift, with one SDC each.

Floorplan
---------

The die is a 1.6:1 rectangle at 48% utilization of cells and macros at the floorplan. The macros take 1.095 mm\ :sup:`2`.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Macros
     - Place (core coordinates)
     - Orientation
   * - ring E0, E1
     - north edge, x 60 and 770
     - pins facing south
   * - ring O0, O1
     - below E0 and E1 across a 100 um channel
     - pins facing north
   * - live 0, 1
     - south edge, x 240 and 1050
     - pins facing north
   * - blob A, B
     - east edge, y 420 to 775, 80 um channel between
     - A above, B below, pins facing the channel

All four ring banks face one channel, which holds the write registers, the 128 read capture registers and the window
cut. Only the registered window rows leave it. The live banks face the search array in the middle-west. ``argmin``,
``tracker`` and ``tile_seq`` sit beside the array to keep the 8-cycle loop short. ``compare`` and the labeler sit east
of the array toward the blob pair, ``def_tx`` at the north edge east of the ring, ``ref_rx`` at the east end of the ring
channel, ``pix_rx`` and the clock root at the southwest corner, and ``csr`` at the southeast corner by its pins. The east
edge has no pins.

The power grid uses Metal1 rails, horizontal Metal5 straps that also cross the SRAMs' Metal4 supply pins, and vertical
TopMetal1 straps, which are the block's supply pins. TopMetal2 belongs to the chip. Signals route on Metal1 to Metal5.
The clock tree starts at the southwest corner and runs a trunk to the ring channel, the blob channel and the live
channel. Insertion delay is at most 2.7 ns and skew at most 0.6 ns, SRAM clock pins included.

Timing
------

The RTL is pipelined for 8.70 ns at the slow corner with 0.25 ns of uncertainty and 5% OCV, so that the base closes at
110 MHz with room and the 115 MHz revision needs only sizing and buffers. Synthesis and repair keep a setup margin toward
8.70 ns while the constraints and sign-off stay at 9.091 ns. The paths we expect to bind are the SRAM reads, the
popcount into the accumulator, the argmin within the loop, and the labeler's merge of open blobs.

RTL freeze
----------

The RTL is frozen at commit 0b7cf5a, the last commit that changed ``rtl/``. Its testbench runs all pass, with 99.3% of
lines and 97.7% of branches covered, and it placed within 0.05 ns of the period. Any later RTL change must name, in its
commit, the report, review finding or failing test that calls for it.

The frozen RTL fixes the outline, which the implementation keeps from here on.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized logic cells (buffers and ties aside)
     - 42,817, of 91,163 cells in all
   * - Synthesized cell area (buffers and ties aside)
     - 629,448 um\ :sup:`2`
   * - Flip-flops, macros
     - 6,054, 8
   * - Core
     - 2465.76 x 1530.90 um
   * - Die
     - 2485.92 x 1553.58 um, 1.600:1
   * - Utilization at the floorplan
     - 48.4% of the core, cells and macros

Revisions
---------

Revision 1.0 is the frozen RTL above, implemented in two layout revisions (110 MHz and 115 MHz). Revision 1.1 changes
the function only by the class masks and the ID register's minor revision. It is written as a patch to a copy of the
1.0 RTL and testbench, and reaches both layout revisions by a functional ECO on their signed-off databases, so that the
1.0 sources and flow still rebuild the 1.0 databases exactly. The 1.1 logic adds registers of its own and keeps the name
and width of every 1.0 register, which keeps every 1.0 flip-flop's name in the synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change in 1.1
     - Registers and logic
   * - ``CONTROL`` bits 2 and 3
     - Two registers on ``clk_ctl`` in ``csr``, written and read with ``ENABLE``
   * - Mask table
     - Eight entries of two bits on ``clk`` in ``pix_rx``, written at a frame's first beat, cleared by ``rst_n``
   * - Blob offer
     - ``def_tx`` gates the offer of a blob record with the mask of its class and frame
   * - ``ID``
     - Bit 12 reads 1 (minor revision 1)

Revision 1.2 adds ``STATUS.OUTPUT_HELD`` and reads minor revision 2 in ``ID``. It is a second patch, applied on top of
the 1.1 patch in the same copy of the sources, and it reaches both layout revisions as a metal-only change on spare
cells (integration notes). The 1.2 logic adds exactly one register and keeps every 1.1 register's name and width.
The flip-flop names of the 1.1 and 1.2 syntheses are compared to show it: one name is added and none is lost.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change in 1.2
     - Registers and logic
   * - ``STATUS`` bit 4
     - One register on ``clk`` in ``csr``, set after a held cycle of ``m_def_``, cleared by ``clear_counters`` and
       reset by the core reset, and one more term in the ``STATUS`` read data
   * - ``ID``
     - Bit 13 reads 1 and bit 12 reads 0 (minor revision 2)

Release 2.0 is a new layout of revision 1.2 that keeps its ports, and ``ID`` still reads 0xAE1A2102: the release
number names the layout and ``ID`` the function. The patches of 1.1 and 1.2 are folded into the RTL and testbench.
Besides the changes for power, the RTL of 2.0 mends six defects of revision 1.2 that were seen at the ports with legal
input (overflow tiles slower than the camera, ring rows and queue entries held by cut frames, the mask table aliased by
restarts, two line errors of one beat counted once, the tracking-loop assertion on a band cut at its deadline, and the
untimed assertion of the synchronized resets), each with a testbench run that fails without it. A register bank whose load
condition is true in well under half the cycles gets a clock gate of its own in its unit, with its test enable on
``test_mode`` and its clock from the free-running ``clk``, and loses its hold multiplexer, so that its flops take their
new value at every edge that the gate passes. A bank in a unit that already has a gate takes the unit's activity term
into its enable, and no register sits behind two gates. Every event that a bank must see (register writes,
``CLEAR_COUNTERS``, frame-start configuration latches, band and tile starts) opens its gate. The ring reads only the
banks whose words a window takes. Register names are kept: the flip-flop names of the 1.2 and 2.0 syntheses are
compared without Yosys's cell type, which changes where the multiplexer goes, and none is lost but the 20 that the
repairs remove, which ``releases/registers_2.0_removed.txt`` lists with their reasons.

Verification plan
-----------------

The reference model (``model/``) computes the records of a frame from the live image, the reference image and the
configuration, as this document defines them. The generator in the same folder writes the testbench's cases into
``tests/cases/``. The testbench drives the ports as the interface document allows and checks every record against the
model's, comparing the blob records of a tile as a set. The model also gives ``OUTPUT_HELD`` cycle by cycle, and the
cases of the flag list the steps that a run takes with the value that each ``STATUS`` read must return. Its runs are
listed in the testbench's own notes.

Unit interfaces
---------------

Every unit is instantiated once in ``elaenia_aoi`` as ``u_<module>``, and the units talk only through the signals below.
Single-cycle pulses are marked *pulse*. The types ``frame_config_t``, ``band_info_t`` and ``tile_info_t`` are in
``elaenia_pkg``. All signals are on ``clk`` except where ``csr`` says otherwise.

Live path
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Signal
     - From, to
     - Meaning
   * - ``frame_config`` (``frame_config_t``)
     - csr, pix_rx
     - The register values, latched by ``pix_rx`` at a frame's first beat
   * - ``live_write``, ``live_write_bank``, ``live_write_address[8:0]``, ``live_write_data[63:0]``
     - pix_rx, live_buf
     - One word of a band, {row, word} address
   * - ``band_start`` (pulse), ``band_start_bank``
     - pix_rx, tile_seq
     - First beat of a band accepted. The band that used this bank before stops (deadline)
   * - ``band_ready`` (pulse), ``band_ready_info`` (``band_info_t``)
     - pix_rx, tile_seq
     - A band is complete in its bank, with its frame's configuration
   * - ``frame_closed`` (pulse)
     - pix_rx, tile_seq
     - A counted frame adds no further band: with the ``band_ready`` of its last band, or alone when a ``tuser`` cuts it
   * - ``live_read``, ``live_read_bank``, ``live_read_address[8:0]``, ``live_read_half``
     - tile_seq, live_buf
     - Read request. ``live_row[31:0]`` follows ``READ_LATENCY`` (3) cycles later, bits 32 x half + 31 to 32 x half of
       the word
   * - ``frame_event`` (pulse), ``pixel_line_errors[1:0]``, ``frame_active``
     - pix_rx, csr
     - Counter events (the line errors of one beat, 0 to 2) and status

Reference path
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Signal
     - From, to
     - Meaning
   * - ``ring_write``, ``ring_write_odd``, ``ring_write_address[8:0]``, ``ring_write_data[63:0]``
     - ref_rx, ref_ring
     - One beat into the E or O banks at {line[5:0], beat[3:1]}
   * - ``ref_lines_written[15:0]``
     - ref_rx, tile_seq
     - Number of reference lines completely written since the core reset (modulo 2\ :sup:`16`)
   * - ``ref_frame_valid``, ``ref_frame_base[15:0]``, ``ref_frame_pop`` (pulse)
     - ref_rx, tile_seq (pop back)
     - Head of the 4-entry queue of reference frame starts, as line numbers. ``tile_seq`` pops one for each live frame,
       when the frame's first band is the oldest band held or, for a frame cut before its first band, once the cut is
       known, the entry has arrived and no band is held
   * - ``ring_free_line[15:0]``
     - tile_seq, ref_rx
     - Lowest line still needed. Line *L* may be written while (*L* - ``ring_free_line``) mod 2\ :sup:`16` < 64.
       It never passes the next line to be written, or the distance would wrap
   * - ``band_active``
     - tile_seq, csr
     - A band is running or waiting (``STATUS`` bit 1)
   * - ``ring_read_valid``, ``ring_read``, ``ring_read_line[5:0]``, ``ring_read_column[10:0]``
     - tile_seq, ref_ring
     - A window slot. With ``ring_read`` low the row is outside the image and reads as zeros, unknown. The column is the
       window's first column, signed
   * - ``window_data[39:0]``, ``window_known[39:0]``
     - ref_ring, search_array and compare
     - The window ``READ_LATENCY`` cycles after its slot, bit *i* is column start + *i*
   * - ``ref_line_errors[1:0]``, ``ref_frame_queued``
     - ref_rx, csr
     - The line errors of one beat (0 to 2) and status

Search and tracking
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Signal
     - From, to
     - Meaning
   * - ``search_window_valid``, ``search_live_valid``, ``search_first``, ``search_last``
     - tile_seq, search_array
     - Aligned with ``window_data`` and ``live_row``: shift the window in, accumulate the live row, clear at the first
       row of a tile, and score after the last live row
   * - ``search_active``
     - tile_seq, search_array and argmin
     - Clock gate enable, high from a tile's first read until its scores have left the argmin
   * - ``scores`` (``LANES`` x 11 bits), ``scores_valid`` (pulse)
     - search_array, argmin
     - Lane (*dx*, *dy*) is index (*dy* + R)(2R + 1) + *dx* + R
   * - ``best_valid`` (pulse), ``best_dx``, ``best_dy`` (signed, 4 bits)
     - argmin, tracker
     - The best shift relative to the center
   * - ``center_x``, ``center_y`` (signed, 5 bits)
     - tile_seq, tracker
     - The center that the tile was searched around
   * - ``shift_valid`` (pulse), ``shift_x``, ``shift_y``, ``next_center_x``, ``next_center_y``
     - tracker, tile_seq
     - The tile's shift and the clamped center of the next tile

Marks, blobs and records
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Signal
     - From, to
     - Meaning
   * - ``compare_ready``
     - compare, tile_seq
     - A compare read may be issued in this cycle. The compare accounts for the reads in flight
   * - ``compare_overflow``, ``compare_pass``
     - compare, tile_seq
     - The pass whose bit is ``compare_pass`` has more than 128 runs. ``compare_overflow`` clears and ``compare_pass``
       toggles when the first read of the next pass reaches the compare. ``tile_seq`` keeps its own copy of the bit,
       which toggles when that read is issued
   * - ``compare_window_valid``, ``compare_live_valid``, ``compare_first``, ``compare_last``
     - tile_seq, compare
     - Aligned with ``window_data`` and ``live_row``, as for the search
   * - ``tile_valid`` (pulse), ``tile_info`` (``tile_info_t``)
     - tile_seq, compare
     - One for every tile of every band, in order, at the tile's first compare read or, for a skipped tile, alone.
       A tile that is cut at the deadline gets a second ``tile_valid`` with ``skipped`` high, which ends it
   * - ``mark_valid``, ``mark_ready``, ``mark_extra[31:0]``, ``mark_missing[31:0]``, ``mark_row[4:0]``,
       ``mark_first``, ``mark_last``, ``mark_info`` (``tile_info_t``)
     - compare, labeler
     - Rows of marks with valid-ready flow control. A skipped tile is one beat with ``mark_first``, ``mark_last`` and
       ``mark_info.skipped`` high and no marks
   * - ``blob_write``, ``blob_write_address[7:0]``, ``blob_write_data[63:0]``
     - labeler, blob_table
     - A closed blob's whole record at {tile parity, index}
   * - ``tile_done`` (pulse), ``tile_done_info`` (``tile_info_t``), ``tile_blobs[7:0]``, ``tile_overflow``
     - labeler, def_tx
     - A tile is labeled and its blobs are in the table
   * - ``half_free[1:0]``
     - def_tx, labeler
     - The half of the table for tile parity *p* may be written
   * - ``blob_read``, ``blob_read_address[7:0]``, ``blob_read_data[63:0]``
     - def_tx, blob_table
     - Read data two cycles after the request, from the capture register at the macro pins
   * - ``record_sent``, ``record_dropped``, ``tile_overflow_event``, ``tile_skipped_event``, ``band_done`` (pulses),
       ``status_waiting``
     - def_tx, csr
     - Counter events and status
   * - ``output_held_cycle``
     - top level, csr
     - ``m_def_tvalid`` high and ``m_def_tready`` low in this cycle (revision 1.2)

Handshake timing
~~~~~~~~~~~~~~~~

A compare read, and the ``tile_valid`` token that goes with a tile's first read or stands alone for a skipped tile,
count only in a cycle in which ``compare_ready`` is high. ``tile_seq`` offers a compare read only after a cycle with
``compare_ready`` high. A read offered but not taken still reads the banks, which is harmless because its row is
resident. ``search_first`` and ``compare_first`` mark the first read of a pass (a window row), and ``search_last`` and
``compare_last`` its last read, which is also its last live row. The window is already zero where it is unknown, so the
search array takes no ``window_known``.

The deadline acts one cycle after ``band_start``, so a slot prepared in that cycle still goes out. ``pix_rx`` writes the
first word of a band at least seven cycles after ``band_start``, which leaves the reads in flight time to finish. A
band's tile-0 center is committed when tile 0's compare pass completes, so a skipped tile 0 leaves it unchanged.
``ring_free_line`` moves up to three cycles after the band event that frees the lines and up to four after
``frame_closed``, and never passes the lines already written.

Registers and clocks
~~~~~~~~~~~~~~~~~~~~

``csr`` runs its AXI4-Lite slave and registers on ``clk_ctl`` and keeps the counters on ``clk``, cleared by the core
reset, and from revision 1.2 ``OUTPUT_HELD`` beside them. ``clk_rst`` gives ``clk_ctl``, ``ctl_phase``,
``core_reset_n`` (``clk`` domain), ``control_reset_n`` (divider, and the select of ``csr``'s masks toward the core),
``csr_reset_n`` (``clk_ctl`` domain), all with ``test_mode`` bypasses. Each unit that idles instantiates its own ``clock_gate`` with ``test_enable`` tied to
``test_mode``.
