Elaenia-AOI interface
=====================

Elaenia-AOI is one flat block with four streaming or register interfaces, two clocks derived from one port, two reset
inputs and a scan interface. Everything on this page is seen at the block's ports. The units behind them are described
in the specification.

Ports
-----

All ports except the resets are synchronous to the rising edge of ``clk``. The AXI4-Lite port is sampled only at rising
edges of ``clk_ctl``, which are every other rising edge of ``clk`` (see `Control phase`_).

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 110 MHz (115 MHz in the ECO revision)
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to ``clk``
   * - ``ctl_rst_n``
     - in
     - 1
     - Control reset, active low, asynchronous to ``clk``
   * - ``test_mode``
     - in
     - 1
     - Opens every clock gate and the divider, bypasses the reset synchronizers. Low in operation
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Low in operation
   * - ``scan_in[7:0]``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - Scan chain outputs (low in the RTL; connected to the chains in the netlist)
   * - ``s_pix_tdata[63:0]``
     - in
     - 64
     - Eight 8-bit live pixels. Pixel *i* of the beat is ``tdata[8i+7:8i]``, pixel 0 is leftmost
   * - ``s_pix_tvalid``
     - in
     - 1
     - Live beat valid
   * - ``s_pix_tlast``
     - in
     - 1
     - Last beat of a camera line (beat 127)
   * - ``s_pix_tuser``
     - in
     - 1
     - First beat of a frame
   * - ``s_pix_tready``
     - out
     - 1
     - High whenever the core is out of reset
   * - ``s_ref_tdata[63:0]``
     - in
     - 64
     - Sixty-four 1-bit reference pixels, bit *j* is column 64 *b* + *j* of beat *b* (1 is copper)
   * - ``s_ref_tvalid``
     - in
     - 1
     - Reference beat valid
   * - ``s_ref_tlast``
     - in
     - 1
     - Last beat of a reference line (beat 15)
   * - ``s_ref_tuser``
     - in
     - 1
     - First beat of a reference frame
   * - ``s_ref_tready``
     - out
     - 1
     - Low while the ring has no free row for the line, while the frame queue is full, and in reset
   * - ``m_def_tdata[63:0]``
     - out
     - 64
     - Defect record (see `Records`_)
   * - ``m_def_tvalid``
     - out
     - 1
     - Record valid
   * - ``m_def_tlast``
     - out
     - 1
     - High on band status records only
   * - ``m_def_tready``
     - in
     - 1
     - Record accepted
   * - ``s_csr_aw*``, ``s_csr_w*``, ``s_csr_b*``, ``s_csr_ar*``, ``s_csr_r*``
     - 
     - 
     - AXI4-Lite slave: ``awaddr[7:0]``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bresp[1:0]``, ``araddr[7:0]``,
       ``rdata[31:0]``, ``rresp[1:0]`` and the valid and ready of each channel. No ``prot`` signals
   * - ``ctl_phase``
     - out
     - 1
     - High in the ``clk`` cycle that ends with a rising edge of ``clk_ctl``

Port timing is budgeted as a share of the period of the port's clock, counted from the mean clock arrival at the
registers: 45% for ``s_pix_*``, 40% for ``s_ref_*`` and ``m_def_*``, 50% of the ``clk_ctl`` period for ``s_csr_*`` and
50% for ``ctl_phase``. In scan shift every port has 50% of the 40 ns shift period. Every input is driven by
``sg13g2_buf_4`` and every output loads 20 fF.

Control phase
-------------

``clk_ctl`` is ``clk`` divided by two inside the block, so the register master outside runs on ``clk`` and uses
``ctl_phase`` as its clock enable. The AXI4-Lite inputs must be stable around the ``clk`` edge that ends a cycle in which
``ctl_phase`` is high, and the outputs change only after that edge. While the control reset is asserted ``clk_ctl`` is
stopped and ``ctl_phase`` stays low. With ``test_mode`` high ``clk_ctl`` equals ``clk`` and ``ctl_phase`` is high.

Live pixel stream
-----------------

A camera line is 1024 pixels in 128 beats, and ``s_pix_tlast`` marks beat 127. ``s_pix_tuser`` marks beat 0 of line 0
of a frame. A frame has 32 lines for each band, and the number of bands is taken from the ``BANDS`` register when the
frame's first beat arrives. The camera cannot be held off, so ``s_pix_tready`` is high whenever the core is out of reset.
Lines must be at least 160 cycles apart on average for the block to keep up (128 beats and 32 idle cycles).

Each pixel is binarized as copper when its value is at least ``PIXEL_THRESHOLD``.

The receiver is idle after reset and after the last line of a frame. An idle receiver discards beats until one has
``tuser`` high. Inside a frame the following cases are handled.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``tuser`` on a beat inside a frame
     - The frame restarts at that beat as a new frame, which is counted and numbered as one. The band being filled
       is dropped without a status record, and one line error is counted. The restarted frame's band 0 takes the
       dropped band's bank, so the band before it keeps running. The cut frame keeps its reference frame, so the
       reference source must start a new reference frame for the restarted one
   * - ``tlast`` before beat 127
     - The line ends at that beat. One line error is counted. The pixels not received are undefined, and the band's
       status record has its input error flag set
   * - No ``tlast`` on beat 127
     - The line ends at beat 127. One line error is counted, the following beats are discarded up to and including the
       next ``tlast``, and the band's input error flag is set. A beat with ``tuser`` among them restarts the frame, as
       inside a frame. On the last line of a frame the receiver becomes idle instead, and takes the next ``tuser``
   * - Frame with ``CONTROL.ENABLE`` low at its first beat
     - The whole frame is discarded. No record is sent and the frame is not counted. Its lines are not checked, and no
       line error is counted. The reference source must send no reference frame for it, since reference frames pair
       with counted live frames in order

Reference stream
----------------

A reference line is 1024 one-bit pixels in 16 beats, ``s_ref_tlast`` marks beat 15 and ``s_ref_tuser`` marks the first
beat of a reference frame. Reference frame *n* after a core reset is paired with live frame *n* after that reset, so the
two frames must have the same number of lines. After a restart the source may finish the cut frame's reference frame,
or end it at any beat by starting the next one. A ``tuser`` inside a line counts one line error, one at a line start
none. The source must deliver one beat per cycle while ``s_ref_tready`` is high,
because the ring is refilled between bands at that rate.

``s_ref_tready`` is low in reset, while the ring row that the next line needs is still in use, and while four reference
frames are waiting for their live frames. After a core reset the receiver discards beats until one has ``tuser`` high,
and the reference source must restart at the first line of the frame that pairs with the camera's next frame. ``tlast``
errors are handled as on the live stream and counted in ``LINE_ERRORS``. A reference line is not tied to one band
when it is written, so reference errors do not set the ``input_error`` flag of status records, which reports live line
errors only. A ``tuser`` inside a reference line abandons that line, counts one line error, and starts the new frame at
the same line number.

Records
-------

Every record is one 64-bit beat. Its type is in bits 63:62. The frame field is the frame count since the last core
reset, modulo 16. The first frame after a core reset is frame 0. Tiles are numbered 0 to 31 from the left of the line, and bands 0 to ``BANDS`` - 1 from the top of the
frame.

.. list-table:: Blob record (type 0)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - type
     - 0
   * - 61:58
     - frame
     - Frame count modulo 16
   * - 57:52
     - band
     - Band in the frame
   * - 51:47
     - tile
     - Tile in the band
   * - 46
     - class
     - 0 for extra copper, 1 for missing copper
   * - 45:35
     - area
     - Pixels in the blob, 1 to 1024
   * - 34:30
     - x_min
     - Leftmost column in the tile
   * - 29:25
     - x_max
     - Rightmost column in the tile
   * - 24:20
     - y_min
     - Top row in the tile
   * - 19:15
     - y_max
     - Bottom row in the tile
   * - 14:11
     - edges
     - Tile edges the blob touches: bit 14 top (y_min 0), 13 bottom (y_max 31), 12 left (x_min 0), 11 right (x_max 31)
   * - 10:6
     - shift_x
     - The tile's horizontal shift, two's complement
   * - 5:1
     - shift_y
     - The tile's vertical shift, two's complement
   * - 0
     - 
     - 0

.. list-table:: Overflow record (type 1)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - type
     - 1
   * - 61:47
     - frame, band, tile
     - As in the blob record
   * - 46:11
     - 
     - 0
   * - 10:1
     - shift_x, shift_y
     - As in the blob record
   * - 0
     - 
     - 0

.. list-table:: Band status record (type 2, with ``m_def_tlast`` high)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - type
     - 2
   * - 61:58
     - frame
     - Frame of the last band covered
   * - 57:52
     - band
     - Last band covered
   * - 51:46
     - bands
     - Number of bands that this record covers, normally 1
   * - 45:33
     - sent
     - Blob and overflow records of the covered bands that were sent
   * - 32:20
     - dropped
     - Blob and overflow records of the covered bands that were dropped
   * - 19:13
     - overflow
     - Overflow tiles in the covered bands
   * - 12:6
     - skipped
     - Tiles skipped in the covered bands
   * - 5:1
     - 
     - 0
   * - 0
     - input_error
     - A line error occurred in a covered band

Counts in a status record saturate at their largest value.

Which records are sent
~~~~~~~~~~~~~~~~~~~~~~

Each band produces, in tile order, the records of its tiles and then its status record. A tile that holds more than 128
runs of marks produces one overflow record and no blob record. Otherwise each blob of the tile produces a blob record
when its area is at least the area threshold of its class (``AREA_EXTRA`` or ``AREA_MISSING``), or when it touches an
edge of the tile, whatever its area. The order of the blob records within one tile is free. A skipped tile produces no
record.

From revision 1.1, a class can be masked for a frame with ``CONTROL.MASK_EXTRA`` or ``CONTROL.MASK_MISSING``. A frame
that runs with a class masked produces no blob record of that class, whatever the blob's area and edges. Such a blob is
neither sent nor dropped, and no counter and no field of a status record counts it. Overflow records, status records and
skipped tiles are not affected, so a tile that overflows still produces its overflow record with either class masked.
With both classes masked, a frame produces only overflow and status records.

A record is dropped, and counted as dropped, when the output FIFO (8 records) is full, or while a status record is
waiting to be sent. The FIFO's 8 records include the one offered on ``m_def_``. A status record waits outside the FIFO until every record before it has been sent. While it waits,
the statuses of further bands that end are merged into a second status, which counts their bands in the ``bands`` field
and is sent next. So every band is covered by exactly one status record, and its records come before that status record.

Registers
---------

The registers are 32 bits wide at byte addresses with bits 1:0 ignored. Byte lanes with ``wstrb`` low are not written.
Reserved bits read as 0 and ignore writes. Values marked *frame* are latched by the live receiver at the first beat of a
frame and used for that whole frame, so software may write them at any time.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0xAE1A2102
     - Bits 7:0 give the search range *R* (2). Bits 11:8 give the major and bits 15:12 the minor revision, so ID reads
       0xAE1A0102 in revision 1.0, 0xAE1A1102 in revision 1.1 and 0xAE1A2102 in revision 1.2, which release
       2.0, a new layout of revision 1.2, also reads. Bits 31:16 read
       0xAE1A
   * - 0x04
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 ``ENABLE`` (*frame*): frames are processed. Bit 1 ``CLEAR_COUNTERS``: writing 1 clears every counter
       and, from revision 1.2, ``STATUS.OUTPUT_HELD``, and reads as 0. Bit 2 ``MASK_EXTRA`` (*frame*): no blob record
       of extra copper is produced. Bit 3 ``MASK_MISSING`` (*frame*): no blob record of missing copper is produced.
       Bits 2 and 3 are new in revision 1.1; revision 1.0 reads them as 0 and ignores writes to them
   * - 0x08
     - ``PIXEL_THRESHOLD``
     - RW
     - 128
     - Bits 7:0 (*frame*): a live pixel at or above this value is copper
   * - 0x0C
     - ``BANDS``
     - RW
     - 32
     - Bits 5:0 (*frame*): bands in a frame, 1 to 63. A write of 0 stores 1
   * - 0x10
     - ``AREA_EXTRA``
     - RW
     - 4
     - Bits 10:0 (*frame*): least area of an extra-copper blob that is reported away from the tile edges
   * - 0x14
     - ``AREA_MISSING``
     - RW
     - 4
     - Bits 10:0 (*frame*): the same for missing copper
   * - 0x18
     - ``STATUS``
     - RO
     - 0
     - Bit 0 live frame in progress, bit 1 band in progress, bit 2 status record waiting, bit 3 reference frame queue
       not empty, bit 4 ``OUTPUT_HELD``: the output was held off since the last clear (see below). Bit 0 is set while
       a counted frame is being received, from its first beat until its last line ends. A discarded frame does not
       set it. Bit 1 is set from the time a band is complete in its live bank until its last compare read or skipped
       tile. Bit 3 is set from a reference frame's first beat until the bands of earlier frames are done and the first
       band of its live frame is complete or that live frame has been cut. Bit 4 is new in revision 1.2; revisions
       1.0 and 1.1 read it as 0
   * - 0x20
     - ``FRAMES``
     - RO
     - 0
     - Live frames accepted (counted at the first beat)
   * - 0x24
     - ``BANDS_DONE``
     - RO
     - 0
     - Bands whose status is known (one per band, including merged ones)
   * - 0x28
     - ``RECORDS_SENT``
     - RO
     - 0
     - Blob and overflow records put into the output FIFO
   * - 0x2C
     - ``RECORDS_DROPPED``
     - RO
     - 0
     - Blob and overflow records dropped
   * - 0x30
     - ``TILES_OVERFLOW``
     - RO
     - 0
     - Tiles with more than 128 runs
   * - 0x34
     - ``TILES_SKIPPED``
     - RO
     - 0
     - Tiles skipped because their band missed its deadline
   * - 0x38
     - ``LINE_ERRORS``
     - RO
     - 0
     - Line errors on both streams, each counted on its own. A beat with ``tuser`` inside a live frame or a
       reference line and ``tlast`` before the line's last beat counts two

The counters are 32 bits wide, count on ``clk`` so that no event is missed, and stop at 0xFFFFFFFF. Reads of any other
offset return 0 with ``DECERR``, and writes to them are ignored with ``DECERR``. Writes to a read-only register are
ignored with ``SLVERR``. Every other access ends with ``OKAY``.

``STATUS.OUTPUT_HELD`` tells software whether the record sink has ever kept a record waiting. It is set after any
``clk`` cycle in which ``m_def_tvalid`` is high and ``m_def_tready`` low, and it stays set until ``CLEAR_COUNTERS``
acts or ``rst_n`` resets the core, so it behaves like a counter that stops at 1. A single held cycle is enough, so a
sink that takes every record in the cycle it is offered leaves the flag at 0, and one that stalls now and then sets it
long before any record is dropped. Like every other ``STATUS`` bit, a read returns the flag as it was before the
``clk_ctl`` edge that accepts the read.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - Read and write of one register accepted in the same ``clk_ctl`` cycle
     - The read returns the value before the write
   * - Write address and write data arriving in different cycles
     - The slave waits for both. It raises ``awready`` and ``wready`` together, in the cycle after both valids are
       high and no write response is pending
   * - A new write while ``bvalid`` waits for ``bready``
     - Not accepted until the response has been taken
   * - A new read while ``rvalid`` waits for ``rready``
     - Not accepted until the data has been taken
   * - A counter event in a cycle in which ``CLEAR_COUNTERS`` acts
     - The clear wins. The clear acts in both ``clk`` cycles of the ``clk_ctl`` cycle after the write is accepted, and
       events in those two cycles are not counted
   * - A ``CLEAR_COUNTERS`` write accepted at the ``clk_ctl`` edge at which the synchronized control reset asserts
     - The clear does not act. If the reset asserts one ``clk`` edge later or after, the clear acts, in its first
       ``clk`` cycle at least, on every counter and ``OUTPUT_HELD`` together
   * - A held cycle of ``m_def_`` in a cycle in which ``CLEAR_COUNTERS`` acts
     - The clear wins, as for the counters. ``OUTPUT_HELD`` is 0 after the clear's two ``clk`` cycles, and a held
       cycle after them sets it again. So a sink that still holds the output during the clear leaves the flag set
   * - A ``STATUS`` read accepted at the ``clk_ctl`` edge that ends the first held cycle
     - The read returns ``OUTPUT_HELD`` as 0. The flag is set at that edge, and the next read returns 1
   * - ``CLEAR_COUNTERS`` written after a held frame has drained and the output is idle
     - The flag clears. It runs on ``clk``, so the clear does not wait for the output to become busy again
   * - A frame-latched register written while a frame runs
     - The running frame keeps the value it latched. The next frame takes the new one
   * - A frame-latched register written near a frame's first beat
     - The latch is taken in the ``clk`` cycle after the first beat is accepted, so a write accepted at or before the
       ``clk_ctl`` edge that takes that beat applies to the frame, and a later one to the next frame
   * - A write of ``CONTROL`` while a frame runs
     - ``ENABLE``, ``MASK_EXTRA`` and ``MASK_MISSING`` of the running frame stay as latched, until its last record.
       ``CLEAR_COUNTERS`` acts at once
   * - A mask changed while records of a tile are in the output FIFO or its blobs are being read
     - Records already in the FIFO are sent. A blob is judged by the masks of its own frame when ``def_tx`` reads it,
       so a change reaches only blobs of frames that start after it
   * - ``MASK_EXTRA`` and ``MASK_MISSING`` both set
     - The frame produces no blob record. Its overflow records and band status records are produced as usual
   * - ``rst_n`` during a frame with a class masked
     - The frame is flushed with the masks that its bands carry. ``CONTROL`` keeps its value, so the next frame
       latches the masks again
   * - ``ctl_rst_n`` during a frame with a class masked
     - ``CONTROL`` returns to 0, but the running frame keeps the masks that it latched. The next frame runs unmasked
   * - ``rst_n`` while ``OUTPUT_HELD`` is set or the output is held
     - The flag returns to 0 with the counters. ``m_def_tvalid`` is low in reset, so the first held cycle after the
       release sets the flag again
   * - ``ctl_rst_n`` while ``OUTPUT_HELD`` is set
     - The flag keeps its value, as the counters do. Only ``CLEAR_COUNTERS`` and ``rst_n`` clear it
   * - A band status record and a record of a later band at the output
     - The status record goes first, and the later record is dropped while the status waits (see `Records`_)

Resets
------

``rst_n`` resets the core, that is every register on ``clk`` (all units but ``csr``). ``ctl_rst_n`` resets ``csr``,
its AXI4-Lite port and the divider. Each reset is synchronized to ``clk`` by two stages, so it asserts and releases on a
``clk`` edge, two edges after the pin changes.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum length
     - Effect alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Flushes the pipeline, the ring, the reference frame queue, the output FIFO, the counters and
       ``OUTPUT_HELD``. ``s_pix_tready``, ``s_ref_tready`` and ``m_def_tvalid`` are low while it is asserted.
       Registers in ``csr`` keep their values. ``s_pix_tready`` and ``s_ref_tready`` rise at the first ``clk`` edge
       after the synchronized release, three edges after the pin rises. After release both receivers wait for
       ``tuser`` and the frame count restarts at 0
   * - ``ctl_rst_n``
     - 4 ``clk`` cycles
     - Returns every register to its reset value and stops ``clk_ctl``. The AXI4-Lite readies and valids are low while
       it is asserted. The core goes on, and finishes the running frame with the values that it latched at the frame's
       start. After release the divider restarts first, and ``csr`` leaves reset on the following edge of ``clk_ctl``

The counters and ``OUTPUT_HELD`` belong to the core and are cleared by ``rst_n``, not by ``ctl_rst_n``. The first
transfer can be accepted in the ``clk`` cycle after ``s_pix_tready`` or ``s_ref_tready`` rises, and the first AXI4-Lite
access in the first ``clk_ctl`` cycle in which ``awready``, ``wready`` or ``arready`` can rise after release.

Scan
----

In scan shift ``test_mode`` and ``scan_en`` are high and ``clk`` runs at 25 MHz. Every register is on one of eight chains
from ``scan_in[i]`` to ``scan_out[i]``, which the netlist's scan report lists in order. No chain ends on the first stage
of a reset synchronizer.
