Revision 1.2 of the RTL and testbench (STATUS.OUTPUT_HELD, ID minor revision), as a patch to the 1.1 sources.
Written with diff -ruN between the two trees; make r12-source applies it after the 1.1 patch to a copy in build/r12.

diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv	2026-12-25 15:57:47.110343012 +0000
+++ b/rtl/csr.sv	2026-12-25 15:57:47.115321862 +0000
@@ -2,6 +2,7 @@
 // The slave and the configuration registers run on clk_ctl and are reset by the control reset. The event counters
 // run on clk, so that events one clk cycle apart are all counted, and are reset by the core reset. Reads of the
 // counters and of the status bits take the clk registers directly, over a path that is timed in one clk period.
+// The output held flag of revision 1.2 sits beside the counters, on clk, with the same reset and clear.
 module csr
   import elaenia_pkg::*;
 (
@@ -51,7 +52,8 @@
   input  logic          frame_active,
   input  logic          band_active,
   input  logic          status_waiting,
-  input  logic          ref_frame_queued
+  input  logic          ref_frame_queued,
+  input  logic          output_held_cycle
 );
 
   localparam logic [1:0] RESPONSE_OKAY = 2'b00;
@@ -243,6 +245,20 @@
     end
   end
 
+  // output held flag
+  // Kept here on the ungated clk rather than in def_tx, whose gated clock stops once the output drains, so that a
+  // clear written after that still reaches it. Written as one expression because the same logic as an if chain led
+  // synthesis to merge u_tile_seq.center_x[4] into center_x[3], which always agree, and so lose a 1.1 register name.
+  logic output_held;
+
+  always_ff @(posedge clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      output_held <= 1'b0;
+    end else begin
+      output_held <= ~clear_counters & (output_held | output_held_cycle);
+    end
+  end
+
   // read handshake
   // arready is high while no read data waits, so a read is taken in the cycle that arvalid is seen.
   logic read_fire;
@@ -278,7 +294,7 @@
       REG_BANDS[7:2]: read_data[5:0] = bands;
       REG_AREA_EXTRA[7:2]: read_data[10:0] = area_extra;
       REG_AREA_MISSING[7:2]: read_data[10:0] = area_missing;
-      REG_STATUS[7:2]: read_data[3:0] = {ref_frame_queued, status_waiting, band_active, frame_active};
+      REG_STATUS[7:2]: read_data[4:0] = {output_held, ref_frame_queued, status_waiting, band_active, frame_active};
       REG_FRAMES[7:2]: read_data = counter[COUNT_FRAMES];
       REG_BANDS_DONE[7:2]: read_data = counter[COUNT_BANDS_DONE];
       REG_RECORDS_SENT[7:2]: read_data = counter[COUNT_RECORDS_SENT];
diff -ruN a/rtl/elaenia_aoi.sv b/rtl/elaenia_aoi.sv
--- a/rtl/elaenia_aoi.sv	2026-12-25 15:57:47.110629519 +0000
+++ b/rtl/elaenia_aoi.sv	2026-12-25 15:57:47.115504263 +0000
@@ -414,6 +414,11 @@
     .status_waiting     (status_waiting)
   );
 
+  // output held off by the sink, for STATUS
+  logic output_held_cycle;
+
+  assign output_held_cycle = m_def_tvalid & ~m_def_tready;
+
   // registers
   csr u_csr (
     .clk                (clk),
@@ -451,7 +456,8 @@
     .frame_active       (frame_active),
     .band_active        (band_active),
     .status_waiting     (status_waiting),
-    .ref_frame_queued   (ref_frame_queued)
+    .ref_frame_queued   (ref_frame_queued),
+    .output_held_cycle  (output_held_cycle)
   );
 
 endmodule
diff -ruN a/rtl/elaenia_pkg.sv b/rtl/elaenia_pkg.sv
--- a/rtl/elaenia_pkg.sv	2026-12-25 15:57:47.110726069 +0000
+++ b/rtl/elaenia_pkg.sv	2026-12-25 15:57:47.115619114 +0000
@@ -49,7 +49,7 @@
   localparam logic [7:0] REG_LINE_ERRORS = 8'h38;
 
   // ID: bits 15:12 minor and 11:8 major revision
-  localparam logic [31:0] ID_VALUE = 32'hAE1A_1100 | 32'(SEARCH_RANGE);
+  localparam logic [31:0] ID_VALUE = 32'hAE1A_2100 | 32'(SEARCH_RANGE);
 
   // register reset values
   localparam logic [7:0] DEFAULT_PIXEL_THRESHOLD = 8'd128;
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-25 15:57:47.110865896 +0000
+++ b/tb/README.rst	2026-12-25 15:57:50.771283730 +0000
@@ -21,7 +21,13 @@
 overflow tiles and the skipped tiles must fit the expected records of the bands it covers. Skipped tiles are the last
 tiles of a band, so the check tries every split of the skipped count over the covered bands. Drops and skips are
 allowed only in the runs that cause them. At the end of a run the counters must equal the sums of the status records,
-and ``STATUS`` must read 0.
+and ``STATUS`` bits 3 to 0 must read 0.
+
+From revision 1.2 the bench keeps its own copy of the model's ``OUTPUT_HELD`` (``model/elaenia_model.py``), built from
+what the ports show: the flag is set after a cycle in which ``m_def_tvalid`` is high and ``m_def_tready`` low, cleared
+at the two ``clk`` edges after a ``CLEAR_COUNTERS`` write is taken, unless a control reset empties the clear first, and
+cleared while the modelled core reset is asserted. Every ``STATUS`` read of every run must return that copy's value
+from before the edge that accepted the read, so the twelve runs check bit 4 wherever they read ``STATUS``.
 
 A band with a short line has partly undefined pixels. Its records are checked for their fields and counts only.
 
@@ -43,7 +49,8 @@
      - What it covers
    * - ``workload``
      - Case ``workload`` at the camera's pace. Prints ``FIGURE tile_cycles N``, the ``clk`` cycles per tile between
-       the status records of the first and last band. The activity run for power
+       the status records of the first and last band. The activity run for power. The sink never holds the output, so
+       ``OUTPUT_HELD`` must read 0
    * - ``config_change``
      - Random values in the frame registers early in each frame, the next frame's values near its end and ``BANDS``
        in the idle cycles before the next frame. Both frames' records must match
@@ -53,7 +60,8 @@
        have 128 runs on eight rows and 24 empty rows. No tile may be skipped
    * - ``drops``
      - ``m_def_tready`` low for 1200 cycles, then for more than three bands across a frame boundary. Merged status
-       records, and ``RECORDS_DROPPED`` and ``RECORDS_SENT`` against their sums
+       records, and ``RECORDS_DROPPED`` and ``RECORDS_SENT`` against their sums. Once the output has drained,
+       ``OUTPUT_HELD`` must read 1, and 0 after ``CLEAR_COUNTERS`` with every counter
    * - ``odd_even``
      - Frames of one, two and three bands back to back, then case ``near_ties``, in which every tile's best shift
        wins by two pixels, with short random stalls of ``m_def_tready``
@@ -74,7 +82,7 @@
      - Both resets together at their minimum length in mid-frame, then each reset alone in each of ten ``clk`` cycles
        of a write and a read that cross between the clocks. Started from random register contents
    * - ``registers``
-     - Reset values of the revision 1.1 map (``ID`` 0xAE1A1102), unmapped offsets (``DECERR``), read-only registers
+     - Reset values of the revision 1.2 map (``ID`` 0xAE1A2102), unmapped offsets (``DECERR``), read-only registers
        (``SLVERR``), reserved bits, ``BANDS`` of 0, ``MASK_EXTRA`` and ``MASK_MISSING`` alone, together and with
        ``CLEAR_COUNTERS``, byte lanes, address bits 1:0, write address and data apart, a new access while a response
        waits, a read and a write of one register together, ``CLEAR_COUNTERS`` inside a run of line errors
@@ -132,6 +140,55 @@
        the status records' ``sent`` and ``dropped`` must add up to the model's records of each band, and at least
        one status record must be merged
 
+The sign-off configurations of revisions 1.1 and 1.2 plant hand-made mutants of the mask logic as faults. Two
+mutants of the mask table in ``pix_rx`` change nothing at the ports and have no entry. Their patches stay in
+``tests/faults`` and pass every run.
+
+``pix_rx_mask_every_cycle`` writes the table in every ``clk`` cycle instead of at a frame's first beat only. Between
+two first beats it writes the entry of the next frame number, which until then belongs to the frame eight numbers
+before it. That frame left ``def_tx`` long before, because at most four frames are in flight below the receiver. The
+next first beat writes the entry again with the ``CONTROL`` value of that cycle, as the design does.
+
+``pix_rx_mask_no_reset`` takes the reset off the table. Every frame writes its own entry at its first beat, before any
+of its tiles can reach ``def_tx``, and ``def_tx`` reads the table only for a blob of a frame in flight. An entry left
+from before a reset is therefore never read.
+
+Runs of the output held flag
+----------------------------
+
+``STATUS.OUTPUT_HELD`` of revision 1.2 has five runs of its own, in the same extra bench as the mask runs. Each plays
+the case of its name, a band of board with records in many tiles, and follows the case's ``steps.hex``, whose reads
+carry the value that the model gives (``tests/cases/README.rst``). Between the steps the sink takes every record in the
+cycle that it is offered and keeps ``m_def_tready`` low while nothing is offered, so only the steps hold the output. A
+hold starts when a record is offered, and the record stays offered meanwhile, so its length is the number of held
+cycles. ``CLEAR_COUNTERS`` and the read in the cycle that sets the flag are driven on the AXI4-Lite port directly, so
+that the bench knows the ``clk_ctl`` edge that takes them.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 78
+
+   * - Run
+     - What it covers
+   * - ``held_set``
+     - The frame plays for 7000 cycles, its first records taken as they are offered, and ``OUTPUT_HELD`` reads 0.
+       Then a record offered in a cycle that ends at a ``clk_ctl`` edge is held for that one cycle, and a ``STATUS``
+       read accepted at that edge returns 0. The next read and a read after the frame return 1
+   * - ``held_clear``
+     - ``CLEAR_COUNTERS`` with the output held from before the write into the first and into the second ``clk``
+       cycle of the clear (the flag reads 0 after each) and into the cycle after it (the flag reads 1). Then a clear
+       held into its second cycle, followed by a held cycle at the edge of a read (0, then 1), and a clear of the
+       drained output (0)
+   * - ``held_drained``
+     - A hold of 4000 cycles from the first record, with drops. After the output has drained and 40 more idle cycles,
+       the flag reads 1, and 0 after ``CLEAR_COUNTERS``, although ``def_tx``'s clock has stopped
+   * - ``held_resets``
+     - A hold of 100 cycles, then ``ctl_rst_n`` in the running frame, which leaves the flag at 1. After the drain,
+       ``rst_n`` clears it. A second frame is held and then cut by ``rst_n``, and a third, never held, leaves it at 0
+   * - ``held_none``
+     - A frame whose records are all taken when offered, with ``m_def_tready`` low in every other cycle. The flag
+       reads 0 during the frame and after it
+
 The port cannot show when an event reaches a counter, so the ``CLEAR_COUNTERS`` check allows a fixed delay of 0 to 3
 cycles between a port event and its count, which must be the same at both ``clk`` phases of the clear.
 
diff -ruN a/tb/bench_cases.svh b/tb/bench_cases.svh
--- a/tb/bench_cases.svh	2026-12-25 15:57:47.110970393 +0000
+++ b/tb/bench_cases.svh	2026-12-25 15:57:47.115866373 +0000
@@ -231,6 +231,7 @@
       "resets_core", "resets_control": names = '{"workload", "config_change"};
       "resets_both", "registers", "line_errors": names = '{"config_change"};
       "mask_classes", "mask_change", "mask_overflow", "mask_held": names = '{name};
+      "held_set", "held_clear", "held_drained", "held_resets", "held_none": names = '{name};
       default: abort_run($sformatf("unknown test %s", name));
     endcase
     foreach (names[i]) begin
diff -ruN a/tb/bench_checks.svh b/tb/bench_checks.svh
--- a/tb/bench_checks.svh	2026-12-25 15:57:47.108663332 +0000
+++ b/tb/bench_checks.svh	2026-12-25 15:57:47.115975762 +0000
@@ -120,3 +120,61 @@
     previous_rdata = s_csr_rdata;
     previous_rready = s_csr_rready;
   end
+
+  // STATUS.OUTPUT_HELD as the model gives it, from what the ports show. The flag after each clk edge is kept by
+  // cycle, since a read returns it as it was before the edge that accepts the read.
+  localparam int HELD_HISTORY = 64;
+
+  bit output_held_model;
+  bit output_held_after [HELD_HISTORY];
+  bit held_cycle;
+  longint clear_first_edge;
+  int clear_edges;
+
+  function automatic void output_held_reset_state();
+    output_held_model = 1'b0;
+    foreach (output_held_after[i]) begin
+      output_held_after[i] = 1'b0;
+    end
+    held_cycle = 1'b0;
+    clear_first_edge = 0;
+    clear_edges = 0;
+  endfunction
+
+  always @(negedge clk) begin
+
+    // the edge just past
+    if (!core_run) begin
+      output_held_model = 1'b0;
+    end else if (clear_edges > 0 && cycle >= clear_first_edge) begin
+      output_held_model = 1'b0;
+      clear_edges--;
+    end else if (held_cycle) begin
+      output_held_model = 1'b1;
+    end
+    output_held_after[cycle % HELD_HISTORY] = output_held_model;
+
+    // A control reset empties the clear at once, so a clear that is still due no longer acts.
+    if (!control_run) begin
+      clear_edges = 0;
+    end
+
+    // a CLEAR_COUNTERS write taken at the coming clk_ctl edge clears at the two edges after it
+    if (control_run && ctl_phase === 1'b1 && s_csr_awvalid && s_csr_wvalid && s_csr_awready === 1'b1
+        && s_csr_awaddr[7:2] == REGISTER_CONTROL[7:2] && s_csr_wstrb[0] && s_csr_wdata[1]) begin
+      clear_first_edge = cycle + 2;
+      clear_edges = 2;
+    end
+
+    held_cycle = core_run && m_def_tvalid === 1'b1 && m_def_tready === 1'b0;
+  end
+
+  // A STATUS read accepted at edge accepted returns bit 4 as the flag was after the edge before.
+  function automatic void check_output_held(longint accepted, logic value);
+    if (cycle - accepted >= HELD_HISTORY - 1) begin
+      fail($sformatf("STATUS read accepted at edge %0d is too old to check OUTPUT_HELD", accepted));
+    end else if (value !== output_held_after[(accepted - 1) % HELD_HISTORY]) begin
+      fail($sformatf("STATUS read accepted at edge %0d: OUTPUT_HELD %b, the model gives %b", accepted, value,
+                     output_held_after[(accepted - 1) % HELD_HISTORY]));
+    end
+  endfunction
diff -ruN a/tb/bench_drivers.svh b/tb/bench_drivers.svh
--- a/tb/bench_drivers.svh	2026-12-25 15:57:47.111062827 +0000
+++ b/tb/bench_drivers.svh	2026-12-25 15:57:47.116102682 +0000
@@ -24,6 +24,7 @@
   // record sink
   int ready_mode;
   bit ready_hold_low;
+  bit ready_manual;
   longint ready_low_start [$];
   longint ready_low_stop [$];
 
@@ -107,6 +108,8 @@
     ref_frames_sent = 0;
     ready_mode = 0;
     ready_hold_low = 1'b0;
+    ready_manual = 1'b0;
+    output_held_reset_state();
     ready_low_start.delete();
     ready_low_stop.delete();
     write_accept_cycle = 0;
@@ -415,19 +418,27 @@
   endtask
 
   // record sink
-  task automatic ready_driver();
+  // Mode 1 adds random stalls, and mode 2 takes a record in the cycle it is offered and is low otherwise. A run that
+  // sets ready_manual drives m_def_tready itself.
+  function automatic bit ready_value();
     bit value;
-    forever begin
-      value = 1'b1;
-      if (ready_mode == 1 && random_below(16) == 0) begin
+    value = ready_mode == 2 ? m_def_tvalid === 1'b1 : 1'b1;
+    if (ready_mode == 1 && random_below(16) == 0) begin
+      value = 1'b0;
+    end
+    for (int i = 0; i < ready_low_start.size(); i++) begin
+      if (cycle >= ready_low_start[i] && cycle < ready_low_stop[i]) begin
         value = 1'b0;
       end
-      for (int i = 0; i < ready_low_start.size(); i++) begin
-        if (cycle >= ready_low_start[i] && cycle < ready_low_stop[i]) begin
-          value = 1'b0;
-        end
+    end
+    return value && !ready_hold_low;
+  endfunction
+
+  task automatic ready_driver();
+    forever begin
+      if (!ready_manual) begin
+        m_def_tready = ready_value();
       end
-      m_def_tready = value && !ready_hold_low;
       step();
     end
   endtask
@@ -590,6 +601,9 @@
           end
         end
       end
+      if (read_result_done && read_result_response === OKAY && s_csr_araddr[7:2] == REGISTER_STATUS[7:2]) begin
+        check_output_held(read_accept_cycle, read_result_data[4]);
+      end
       if (check > 0 && !read_result_done) begin
         fail($sformatf("read of %02h was lost", s_csr_araddr));
       end else if (check > 0 && read_result_response !== OKAY) begin
diff -ruN a/tb/bench_held_runs.svh b/tb/bench_held_runs.svh
--- a/tb/bench_held_runs.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/bench_held_runs.svh	2026-12-25 15:57:47.116224769 +0000
@@ -0,0 +1,234 @@
+// Runs of STATUS.OUTPUT_HELD (revision 1.2)
+
+  // operations of steps.hex, as model/elaenia_model.py numbers them
+  localparam int STEP_PLAY = 1;
+  localparam int STEP_HOLD = 2;
+  localparam int STEP_DRAIN = 3;
+  localparam int STEP_IDLE = 4;
+  localparam int STEP_CLEAR = 5;
+  localparam int STEP_READ = 6;
+  localparam int STEP_READ_AT_SET = 7;
+  localparam int STEP_CORE_RESET = 8;
+  localparam int STEP_CONTROL_RESET = 9;
+  localparam int STEP_LIMIT = 64;
+
+  int held_last_ticket;
+  int held_counted_frames;
+  bit held_counters_known;
+
+  // back to the sink's own pattern, with the value that it would drive now
+  function automatic void release_ready();
+    m_def_tready = ready_value();
+    ready_manual = 1'b0;
+  endfunction
+
+  // steps until a record is offered, with the sink taking every record as usual
+  task automatic wait_offer();
+    while (m_def_tvalid !== 1'b1) begin
+      step();
+    end
+  endtask
+
+  task automatic held_play(int frame);
+    write_frame_config(frame);
+    queue_reference(frame, ERROR_NONE, 0, 0);
+    expect_case_frame(frame, frames_played, -1, 1'b0);
+    frames_played++;
+    held_counted_frames++;
+    held_last_ticket = camera_request(frame, ERROR_NONE, 0, 0, 0, 1'b0);
+  endtask
+
+  task automatic held_drain();
+    camera_wait(held_last_ticket);
+    wait_for_records(20000);
+    while (m_def_tvalid === 1'b1) begin
+      step();
+    end
+  endtask
+
+  // m_def_tready low from the next record offered, for a number of cycles. The record stays offered meanwhile,
+  // so every one of them is a held cycle.
+  task automatic held_hold(int cycles);
+    wait_offer();
+    ready_manual = 1'b1;
+    m_def_tready = 1'b0;
+    steps(cycles);
+    release_ready();
+  endtask
+
+  // CLEAR_COUNTERS, written on the port directly so that the edge that takes it is known. With held_cycles above 0
+  // the output is held from a record offered before the write, through the clk cycle that ends held_cycles edges
+  // after the edge that takes it.
+  task automatic held_clear(int held_cycles);
+    bit taken;
+    bit answered;
+    bit idle;
+    idle = monitor_idle() && camera_done == camera_requests && m_def_tvalid !== 1'b1;
+    if (held_cycles > 0) begin
+      wait_offer();
+      ready_manual = 1'b1;
+      m_def_tready = 1'b0;
+    end
+    s_csr_awaddr = REGISTER_CONTROL;
+    s_csr_wdata = 32'd3;
+    s_csr_wstrb = 4'hF;
+    s_csr_awvalid = 1'b1;
+    s_csr_wvalid = 1'b1;
+    do begin
+      @(negedge clk);
+      taken = ctl_phase === 1'b1 && s_csr_awready === 1'b1;
+      @(posedge clk);
+      #(drive_delay_ns);
+    end while (!taken);
+    write_accept_cycle = cycle;
+    s_csr_awvalid = 1'b0;
+    s_csr_wvalid = 1'b0;
+    s_csr_bready = 1'b1;
+
+    // the response is taken at the next clk_ctl edge, two clk edges on
+    answered = 1'b0;
+    for (int edge_index = 1; edge_index <= 3; edge_index++) begin
+      @(negedge clk);
+      if (edge_index == 2) begin
+        answered = ctl_phase === 1'b1 && s_csr_bvalid === 1'b1 && s_csr_bresp === OKAY;
+      end
+      @(posedge clk);
+      #(drive_delay_ns);
+      if (edge_index == held_cycles) begin
+        release_ready();
+      end
+      if (edge_index == 2) begin
+        s_csr_bready = 1'b0;
+      end
+    end
+    if (!answered) begin
+      fail("CLEAR_COUNTERS write got no OKAY response at the clk_ctl edge after it was taken");
+    end
+
+    // counters that the run can still check
+    if (idle) begin
+      totals_clear();
+      held_counted_frames = 0;
+      held_counters_known = 1'b1;
+    end else begin
+      held_counters_known = 1'b0;
+    end
+  endtask
+
+  task automatic held_read(int expected);
+    logic [31:0] status;
+    read_register(REGISTER_STATUS, status);
+    if (status[4] !== expected[0]) begin
+      fail($sformatf("STATUS reads %08h, OUTPUT_HELD should be %0d", status, expected));
+    end
+  endtask
+
+  // The sink takes every record until a clk cycle that ends at a clk_ctl edge offers one. That cycle is held, and a
+  // STATUS read is accepted at its end, so the read comes in the cycle that sets the flag.
+  task automatic held_read_at_set(int expected);
+    bit taken;
+    bit returned;
+    logic [31:0] status;
+    longint accepted;
+    ready_manual = 1'b1;
+    forever begin
+      m_def_tready = m_def_tvalid === 1'b1;
+      if (ctl_phase === 1'b1 && m_def_tvalid === 1'b1) begin
+        break;
+      end
+      step();
+    end
+    m_def_tready = 1'b0;
+    s_csr_araddr = REGISTER_STATUS;
+    s_csr_arvalid = 1'b1;
+    @(negedge clk);
+    taken = s_csr_arready === 1'b1;
+    @(posedge clk);
+    #(drive_delay_ns);
+    accepted = cycle;
+    s_csr_arvalid = 1'b0;
+    release_ready();
+    if (!taken) begin
+      fail("the STATUS read was not accepted at the edge that ends the held cycle");
+    end
+    s_csr_rready = 1'b1;
+    do begin
+      @(negedge clk);
+      returned = ctl_phase === 1'b1 && s_csr_rvalid === 1'b1;
+      status = s_csr_rdata;
+      @(posedge clk);
+      #(drive_delay_ns);
+    end while (!returned);
+    s_csr_rready = 1'b0;
+    check_output_held(accepted, status[4]);
+    if (status[4] !== expected[0]) begin
+      fail($sformatf("STATUS read in the cycle that sets OUTPUT_HELD returns %08h, OUTPUT_HELD should be %0d", status,
+                     expected));
+    end
+  endtask
+
+  // the steps of a case, then its counters where no clear cut a frame
+  task automatic run_held(string name);
+    int index;
+    int operation;
+    int argument;
+    logic [31:0] step_words [STEP_LIMIT];
+
+    index = find_case(name);
+    foreach (step_words[i]) begin
+      step_words[i] = 32'd0;
+    end
+    $readmemh({cases_root, "/", name, "/steps.hex"}, step_words);
+    if (step_words[0] == 0) begin
+      abort_run($sformatf("case %s has no steps", name));
+    end
+    watchdog_cycles = 120000;
+    ready_mode = 2;
+    drops_allowed = 1'b1;
+    held_last_ticket = 0;
+    held_counted_frames = 0;
+    held_counters_known = 1'b1;
+    initial_reset();
+    start_sources();
+
+    for (int i = 0; i < STEP_LIMIT && step_words[i] != 0; i++) begin
+      operation = int'(step_words[i][31:24]);
+      argument = int'(step_words[i][23:0]);
+      $display("cycle %0d: step %0d, operation %0d, argument %0d", cycle, i, operation, argument);
+      case (operation)
+        STEP_PLAY: held_play(case_first_frame[index] + argument);
+        STEP_HOLD: held_hold(argument);
+        STEP_DRAIN: held_drain();
+        STEP_IDLE: steps(argument);
+        STEP_CLEAR: held_clear(argument);
+        STEP_READ: held_read(argument);
+        STEP_READ_AT_SET: held_read_at_set(argument);
+        STEP_CORE_RESET: begin
+          pulse_reset(1'b1, 1'b0, 4);
+          steps(12);
+          frames_played = 0;
+          held_counted_frames = 0;
+          held_counters_known = 1'b1;
+        end
+        STEP_CONTROL_RESET: begin
+          pulse_reset(1'b0, 1'b1, 4);
+          steps(12);
+        end
+        default: abort_run($sformatf("case %s: unknown step %08h", name, step_words[i]));
+      endcase
+    end
+
+    held_drain();
+    if (held_counters_known) begin
+      check_counters(held_counted_frames, 0, 32'hF);
+    end
+  endtask
+
+  initial begin
+    @(run_start);
+    if (test_name == "held_set" || test_name == "held_clear" || test_name == "held_drained"
+        || test_name == "held_resets" || test_name == "held_none") begin
+      run_held(test_name);
+      finish_run();
+    end
+  end
diff -ruN a/tb/bench_runs.svh b/tb/bench_runs.svh
--- a/tb/bench_runs.svh	2026-12-25 15:57:47.111291320 +0000
+++ b/tb/bench_runs.svh	2026-12-25 15:57:47.116419365 +0000
@@ -43,10 +43,15 @@
     check_counters(frame_plan.size(), 0, 32'hF);
   endtask
 
-  // sustained camera pace, and the throughput figure
+  // sustained camera pace, and the throughput figure. The sink never holds the output, so OUTPUT_HELD stays 0.
   task automatic run_workload();
+    logic [31:0] status;
     run_case_plan('{"workload"});
     print_tile_cycles();
+    read_register(REGISTER_STATUS, status);
+    if (status[4]) begin
+      fail("OUTPUT_HELD is set although m_def_tready was never low");
+    end
   endtask
 
   // Worst-case tiles at the camera's pace, with overflow tiles, then the labeler's hazards, then
@@ -121,10 +126,12 @@
     check_counters(frame_plan.size(), 0, 32'hF);
   endtask
 
-  // m_def_tready low for over a thousand cycles, then for more than three bands across a frame boundary
+  // m_def_tready low for over a thousand cycles, then for more than three bands across a frame boundary. The holds
+  // set OUTPUT_HELD, and CLEAR_COUNTERS clears it with the counters once the output has drained.
   task automatic run_drops();
     int index;
     longint start;
+    logic [31:0] status;
     index = find_case("workload");
     plan_case(index);
     watchdog_cycles = 30000 + 8000 * plan_bands();
@@ -145,6 +152,17 @@
     if (total_dropped == 0) begin
       fail("no record dropped: the case has no records in the bands that ended while m_def_tready was low");
     end
+    read_register(REGISTER_STATUS, status);
+    if (!status[4]) begin
+      fail("OUTPUT_HELD reads 0 after m_def_tready was held low");
+    end
+    write_register(REGISTER_CONTROL, 32'd3);
+    read_register(REGISTER_STATUS, status);
+    if (status[4]) begin
+      fail("OUTPUT_HELD still set after CLEAR_COUNTERS");
+    end
+    totals_clear();
+    check_counters(0, 0, 32'hF);
   endtask
 
   // A reference source at one beat in twelve cycles is behind the camera, so tiles at the end of
diff -ruN a/tb/elaenia_aoi_tb.sv b/tb/elaenia_aoi_tb.sv
--- a/tb/elaenia_aoi_tb.sv	2026-12-25 15:57:47.111413509 +0000
+++ b/tb/elaenia_aoi_tb.sv	2026-12-25 15:57:47.116593620 +0000
@@ -21,7 +21,7 @@
   localparam logic [7:0] REGISTER_TILES_SKIPPED = 8'h34;
   localparam logic [7:0] REGISTER_LINE_ERRORS = 8'h38;
 
-  localparam logic [31:0] ID_VALUE = 32'hAE1A_1100 | 32'(SEARCH_RANGE);
+  localparam logic [31:0] ID_VALUE = 32'hAE1A_2100 | 32'(SEARCH_RANGE);
 
   // responses
   localparam logic [1:0] OKAY = 2'd0;
@@ -199,6 +199,7 @@
   `include "bench_drivers.svh"
   `include "bench_runs.svh"
   `include "bench_mask_runs.svh"
+  `include "bench_held_runs.svh"
 
   // run selection
   initial begin
