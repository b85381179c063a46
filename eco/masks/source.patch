Revision 1.1 of the RTL and testbench (class masks, ID minor revision), as a patch to the 1.0 sources in rtl/ and tb/.
Written with diff -ruN between the two trees; make r11-source applies it to a copy in build/r11.

diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -34,6 +34,8 @@
 
   // register values
   output frame_config_t frame_config,
+  output logic          mask_extra,
+  output logic          mask_missing,
 
   // counter events, on clk
   input  logic          frame_event,
@@ -172,6 +174,17 @@
     end
   end
 
+  // class masks
+  always_ff @(posedge clk_ctl or negedge csr_reset_n) begin
+    if (!csr_reset_n) begin
+      mask_extra <= 1'b0;
+      mask_missing <= 1'b0;
+    end else if (write_control & s_csr_wstrb[0]) begin
+      mask_extra <= s_csr_wdata[2];
+      mask_missing <= s_csr_wdata[3];
+    end
+  end
+
   // counter clear
   // High for the whole clk_ctl cycle after the write, so the counters on clk are cleared at both of its clk edges.
   always_ff @(posedge clk_ctl or negedge csr_reset_n) begin
@@ -260,7 +273,7 @@
     read_response = RESPONSE_OKAY;
     case (read_word)
       REG_ID[7:2]: read_data = ID_VALUE;
-      REG_CONTROL[7:2]: read_data[0] = enable;
+      REG_CONTROL[7:2]: read_data[3:0] = {mask_missing, mask_extra, 1'b0, enable};
       REG_PIXEL_THRESHOLD[7:2]: read_data[7:0] = pixel_threshold;
       REG_BANDS[7:2]: read_data[5:0] = bands;
       REG_AREA_EXTRA[7:2]: read_data[10:0] = area_extra;
diff -ruN a/rtl/def_tx.sv b/rtl/def_tx.sv
--- a/rtl/def_tx.sv
+++ b/rtl/def_tx.sv
@@ -17,6 +17,7 @@
   // verilator lint_on UNUSEDSIGNAL
   input  logic [7:0]                   tile_blobs,
   input  logic                         tile_overflow,
+  input  logic [1:0]                   frame_masks [MASK_FRAMES],
   output logic [1:0]                   half_free,
 
   // blob table reads, data two cycles after the request
@@ -234,6 +235,8 @@
   logic [AREA_BITS-1:0] blob_area;
   logic [3:0]           blob_edges;
   logic                 blob_passes;
+  logic [1:0]           blob_frame_masks;
+  logic                 blob_masked;
   logic                 offer;
   logic [63:0]          offer_data;
   logic                 fifo_full;
@@ -245,7 +248,10 @@
   assign blob_edges = blob_read_data[14:11];
   assign blob_passes = (blob_edges != 4'd0) | (blob_area >= (blob_class ? finishing.area_missing : finishing.area_extra));
 
-  assign offer = (read_pipe[1] & blob_passes) | (tile_at_once & finishing.overflow & ~finishing.skipped);
+  assign blob_frame_masks = frame_masks[finishing.frame[2:0]];
+  assign blob_masked = blob_class ? blob_frame_masks[1] : blob_frame_masks[0];
+
+  assign offer = (read_pipe[1] & blob_passes & ~blob_masked) | (tile_at_once & finishing.overflow & ~finishing.skipped);
   assign offer_data = read_pipe[1] ? blob_read_data
                     : {RECORD_OVERFLOW, finishing.frame, finishing.band, finishing.tile, 36'd0, finishing.shift_x,
                        finishing.shift_y, 1'b0};
diff -ruN a/rtl/elaenia_aoi.sv b/rtl/elaenia_aoi.sv
--- a/rtl/elaenia_aoi.sv
+++ b/rtl/elaenia_aoi.sv
@@ -77,6 +77,9 @@
 
   // live path
   frame_config_t frame_config;
+  logic          mask_extra;
+  logic          mask_missing;
+  logic [1:0]    frame_masks [MASK_FRAMES];
   logic          live_write;
   logic          live_write_bank;
   logic [8:0]    live_write_address;
@@ -103,6 +106,8 @@
     .s_pix_tuser       (s_pix_tuser),
     .s_pix_tready      (s_pix_tready),
     .frame_config      (frame_config),
+    .mask_extra        (mask_extra),
+    .mask_missing      (mask_missing),
     .live_write        (live_write),
     .live_write_bank   (live_write_bank),
     .live_write_address(live_write_address),
@@ -111,6 +116,7 @@
     .band_start_bank   (band_start_bank),
     .band_ready        (band_ready),
     .band_ready_info   (band_ready_info),
+    .frame_masks       (frame_masks),
     .frame_event       (frame_event),
     .pixel_line_error  (pixel_line_error),
     .frame_active      (frame_active)
@@ -391,6 +397,7 @@
     .tile_done_info     (tile_done_info),
     .tile_blobs         (tile_blobs),
     .tile_overflow      (tile_overflow),
+    .frame_masks        (frame_masks),
     .half_free          (half_free),
     .blob_read          (blob_read),
     .blob_read_address  (blob_read_address),
@@ -431,6 +438,8 @@
     .s_csr_rdata        (s_csr_rdata),
     .s_csr_rresp        (s_csr_rresp),
     .frame_config       (frame_config),
+    .mask_extra         (mask_extra),
+    .mask_missing       (mask_missing),
     .frame_event        (frame_event),
     .pixel_line_error   (pixel_line_error),
     .ref_line_error     (ref_line_error),
diff -ruN a/rtl/elaenia_pkg.sv b/rtl/elaenia_pkg.sv
--- a/rtl/elaenia_pkg.sv
+++ b/rtl/elaenia_pkg.sv
@@ -48,7 +48,8 @@
   localparam logic [7:0] REG_TILES_SKIPPED = 8'h34;
   localparam logic [7:0] REG_LINE_ERRORS = 8'h38;
 
-  localparam logic [31:0] ID_VALUE = 32'hAE1A_0100 | 32'(SEARCH_RANGE);
+  // ID: bits 15:12 minor and 11:8 major revision
+  localparam logic [31:0] ID_VALUE = 32'hAE1A_1100 | 32'(SEARCH_RANGE);
 
   // register reset values
   localparam logic [7:0] DEFAULT_PIXEL_THRESHOLD = 8'd128;
@@ -83,6 +84,9 @@
     logic                  skipped;
   } tile_info_t;
 
+  // class masks of recent frames, by the low bits of the frame number
+  localparam int MASK_FRAMES = 8;
+
   // fixed read latency of the live banks and the ring, request to registered data
   localparam int READ_LATENCY = 3;
 
diff -ruN a/rtl/pix_rx.sv b/rtl/pix_rx.sv
--- a/rtl/pix_rx.sv
+++ b/rtl/pix_rx.sv
@@ -18,6 +18,8 @@
 
   // register values
   input  frame_config_t frame_config,
+  input  logic          mask_extra,
+  input  logic          mask_missing,
 
   // live bank writes
   output logic          live_write,
@@ -30,6 +32,7 @@
   output logic          band_start_bank,
   output logic          band_ready,
   output band_info_t    band_ready_info,
+  output logic [1:0]    frame_masks [MASK_FRAMES],
 
   // events and status
   output logic          frame_event,
@@ -158,6 +161,19 @@
     end
   end
 
+  // class masks of the recent frames
+  // The band's copy of the configuration keeps its 1.0 layout, so the masks are kept here by frame number, {missing,
+  // extra}, and def_tx looks them up. At most four frames are in flight below the receiver.
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      for (int i = 0; i < MASK_FRAMES; i++) begin
+        frame_masks[i] <= 2'b00;
+      end
+    end else if (frame_start) begin
+      frame_masks[3'(frame_number + 1'b1)] <= {mask_missing, mask_extra};
+    end
+  end
+
   // band bank and error flag
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -74,9 +74,10 @@
      - Both resets together at their minimum length in mid-frame, then each reset alone in each of ten ``clk`` cycles
        of a write and a read that cross between the clocks. Started from random register contents
    * - ``registers``
-     - Reset values, unmapped offsets (``DECERR``), read-only registers (``SLVERR``), reserved bits, ``BANDS`` of 0,
-       byte lanes, address bits 1:0, write address and data apart, a new access while a response waits, a read and a
-       write of one register together, ``CLEAR_COUNTERS`` inside a run of line errors
+     - Reset values of the revision 1.1 map (``ID`` 0xAE1A1102), unmapped offsets (``DECERR``), read-only registers
+       (``SLVERR``), reserved bits, ``BANDS`` of 0, ``MASK_EXTRA`` and ``MASK_MISSING`` alone, together and with
+       ``CLEAR_COUNTERS``, byte lanes, address bits 1:0, write address and data apart, a new access while a response
+       waits, a read and a write of one register together, ``CLEAR_COUNTERS`` inside a run of line errors
    * - ``line_errors``
      - Short and long lines and ``tuser`` inside a frame on the live stream, short and long lines on the reference
        stream, with ``LINE_ERRORS`` and the status records' input error flags. Then ``tuser`` inside a reference
@@ -90,7 +91,46 @@
 whose deadline is the first beat of that band, skips one.
 
 ``design.json`` already holds twelve runs, the most that sign-off takes for one bench, so new cases go into existing
-runs whose checks suit them, as ``sparse_rows`` does in ``dense_runs``.
+runs whose checks suit them, as ``sparse_rows`` does in ``dense_runs``. The twelve runs keep both class masks at 0.
+
+Mask runs
+---------
+
+The class masks of revision 1.1 have runs of their own, which the sign-off configuration lists as an extra bench of
+the same top. A frame's ``CONTROL`` value comes from its case, and the expected records are those that the model gives
+for the frame's images under that value, so a run can play one image under different masks. While a frame runs,
+``CONTROL`` is written with random masks and reserved bits and then with the next frame's value, and the records
+must follow the masks latched at the frame's first beat.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 78
+
+   * - Run
+     - What it covers
+   * - ``mask_classes``
+     - Case ``mask_classes``, a two-band board with no mask, then extra copper, missing copper and both masked,
+       back to back. Each second band runs while ``CONTROL`` already holds the next frame's masks. Then a core reset
+       in a frame with missing copper masked (``CONTROL`` keeps the masks and the next frame is masked again), and a
+       control reset in a frame with extra copper masked (the frame keeps its masks, ``CONTROL`` reads 0, and the
+       next frame runs unmasked)
+   * - ``mask_change``
+     - Twenty one-band frames of case ``mask_change`` at the camera's pace, each with masks other than those of the
+       frames 1, 2 and 4 before it, so that a frame reading another frame's entry of the mask table gains or loses
+       records. Short random stalls of ``m_def_tready`` and seven holds of 1500 to 6500 cycles, with drops. Then 16
+       frames with ``CONTROL`` accepted from 6 cycles before to 2 after the first beat, on either ``clk_ctl`` phase.
+       A write accepted at or before the edge that takes the beat must apply to the frame, a later one to the next
+       frame, and both must occur within one cycle of that edge
+   * - ``mask_overflow``
+     - Case ``mask_overflow`` under the four mask settings, twice, at the camera's pace. Overflow tiles of extra
+       copper, of missing copper and of both keep their records whatever is masked, and ``TILES_OVERFLOW`` counts
+       four per frame
+   * - ``mask_held``
+     - Case ``mask_held``, two-band frames whose tiles hold up to 70 blobs, some of one class only. ``m_def_tready``
+       is held low for 2000 to 11000 cycles from a point in each first band, and in the second frame for over two
+       bands, while masked tiles are read into the full output FIFO. A masked blob is neither sent nor dropped, so
+       the status records' ``sent`` and ``dropped`` must add up to the model's records of each band, and at least
+       one status record must be merged
 
 The port cannot show when an event reaches a counter, so the ``CLEAR_COUNTERS`` check allows a fixed delay of 0 to 3
 cycles between a port event and its count, which must be the same at both ``clk`` phases of the clear.
@@ -139,7 +179,8 @@
 
 ``tb/run_bench.py`` builds the bench with Verilator (two threads) from the file lists in ``design.json``, with the
 kit's SRAM models (``FUNCTIONAL``) and the clock gate model in ``tests/units/cell_models.sv``, and runs every run that
-``design.json`` lists. It prints the last line and the time of each run::
+``design.json`` lists. ``--config`` adds the runs of the extra benches of a sign-off configuration, which must be
+this bench. It prints the last line and the time of each run::
 
     python3 tb/run_bench.py
 
diff -ruN a/tb/bench_cases.svh b/tb/bench_cases.svh
--- a/tb/bench_cases.svh
+++ b/tb/bench_cases.svh
@@ -12,6 +12,7 @@
   logic [63:0] record_memory [RECORD_WORDS];
   logic [31:0] size_words [4];
   logic [31:0] frame_words [4 * CASE_FRAME_LIMIT];
+  logic [31:0] control_words [CASE_FRAME_LIMIT];
 
   string cases_root;
   int live_used;
@@ -31,6 +32,7 @@
   int frame_bands [CASE_FRAME_LIMIT];
   int frame_area_extra [CASE_FRAME_LIMIT];
   int frame_area_missing [CASE_FRAME_LIMIT];
+  int frame_control [CASE_FRAME_LIMIT];
   int frame_live_base [CASE_FRAME_LIMIT];
   int frame_ref_base [CASE_FRAME_LIMIT];
   int frame_first_band [CASE_FRAME_LIMIT];
@@ -109,6 +111,7 @@
       frame_bands[case_frame_count + f] = int'(frame_words[4 * f + 1]);
       frame_area_extra[case_frame_count + f] = int'(frame_words[4 * f + 2]);
       frame_area_missing[case_frame_count + f] = int'(frame_words[4 * f + 3]);
+      frame_control[case_frame_count + f] = 1;
       frame_live_base[case_frame_count + f] = live_used + live_sum;
       frame_ref_base[case_frame_count + f] = ref_used + ref_sum;
       if (frame_bands[case_frame_count + f] < 1 || frame_bands[case_frame_count + f] > 63) begin
@@ -122,6 +125,20 @@
                           name, live_total, ref_total, live_sum, ref_sum));
     end
 
+    // CONTROL of each frame, where the case masks a class
+    if (file_exists({folder, "/control.hex"})) begin
+      foreach (control_words[i]) begin
+        control_words[i] = 32'hFFFF_FFFF;
+      end
+      $readmemh({folder, "/control.hex"}, control_words, 0, frames - 1);
+      for (int f = 0; f < frames; f++) begin
+        if ((control_words[f] & ~32'hC) != 32'h1) begin
+          abort_run($sformatf("case %s frame %0d has CONTROL %08h", name, f, control_words[f]));
+        end
+        frame_control[case_frame_count + f] = int'(control_words[f]);
+      end
+    end
+
     // streams and records
     $readmemh({folder, "/live.hex"}, live_memory, live_used, live_used + live_total - 1);
     $readmemh({folder, "/ref.hex"}, ref_memory, ref_used, ref_used + ref_total - 1);
@@ -213,6 +230,7 @@
       "comb_corner_border": names = '{"comb", "corner", "border"};
       "resets_core", "resets_control": names = '{"workload", "config_change"};
       "resets_both", "registers", "line_errors": names = '{"config_change"};
+      "mask_classes", "mask_change", "mask_overflow", "mask_held": names = '{name};
       default: abort_run($sformatf("unknown test %s", name));
     endcase
     foreach (names[i]) begin
@@ -232,3 +250,14 @@
     abort_run($sformatf("case %s has no frame of one band", name));
     return 0;
   endfunction
+
+  // the frame of a case that runs with the given CONTROL value
+  function automatic int control_frame(int index, int control);
+    for (int f = 0; f < case_frames[index]; f++) begin
+      if (frame_control[case_first_frame[index] + f] == control) begin
+        return case_first_frame[index] + f;
+      end
+    end
+    abort_run($sformatf("case %s has no frame with CONTROL %0h", case_name[index], control));
+    return 0;
+  endfunction
diff -ruN a/tb/bench_drivers.svh b/tb/bench_drivers.svh
--- a/tb/bench_drivers.svh
+++ b/tb/bench_drivers.svh
@@ -665,7 +665,7 @@
     write_register(REGISTER_BANDS, 32'(frame_bands[frame]));
     write_register(REGISTER_AREA_EXTRA, 32'(frame_area_extra[frame]));
     write_register(REGISTER_AREA_MISSING, 32'(frame_area_missing[frame]));
-    write_register(REGISTER_CONTROL, 32'd1);
+    write_register(REGISTER_CONTROL, 32'(frame_control[frame]));
   endtask
 
   // Frames back to back at the camera's pace. Each frame's configuration is written while the frame
diff -ruN a/tb/bench_mask_runs.svh b/tb/bench_mask_runs.svh
--- a/tb/bench_mask_runs.svh
+++ b/tb/bench_mask_runs.svh
@@ -0,0 +1,276 @@
+// Runs of the class masks (revision 1.1)
+
+  // CONTROL with ENABLE, random masks and random reserved bits, but never CLEAR_COUNTERS
+  function automatic logic [31:0] random_control();
+    return (random_next() & ~32'h2) | 32'h1;
+  endfunction
+
+  // CONTROL of a frame with mask bits masks (bit 0 extra copper, bit 1 missing copper)
+  function automatic int mask_control(int masks);
+    return 1 | (masks << 2);
+  endfunction
+
+  // The frames of frame_plan back to back at the camera's pace. Early in each frame CONTROL gets random masks,
+  // and near its end the next frame's configuration is written. The running frame must ignore both.
+  task automatic play_mask_plan();
+    int first_ticket;
+    int ticket;
+    int lines;
+    write_frame_config(frame_plan[0]);
+    first_ticket = camera_requests + 1;
+    foreach (frame_plan[i]) begin
+      expect_case_frame(frame_plan[i], frames_played, -1, 1'b0);
+      frames_played++;
+      ticket = camera_request(frame_plan[i], ERROR_NONE, 0, 0, 0, 1'b0);
+    end
+    for (int i = 0; i < frame_plan.size(); i++) begin
+      lines = frame_bands[frame_plan[i]] * BAND_LINES;
+      wait_frame_line(first_ticket + i, 2);
+      write_register(REGISTER_CONTROL, random_control());
+      if (i + 1 < frame_plan.size()) begin
+        wait_frame_line(first_ticket + i, lines - 12);
+        write_frame_config(frame_plan[i + 1]);
+      end
+    end
+    camera_wait(ticket);
+  endtask
+
+  function automatic void plan_controls(int index, int controls [$]);
+    foreach (controls[i]) begin
+      frame_plan.push_back(control_frame(index, controls[i]));
+      queue_reference(frame_plan[i], ERROR_NONE, 0, 0);
+    end
+  endfunction
+
+  // Each mask setting on a two-band frame, whose second band runs while CONTROL already holds the next frame's
+  // value. Then a core reset and a control reset, each in a masked frame.
+  task automatic run_mask_classes();
+    int index;
+    int frame;
+    int ticket;
+    index = find_case("mask_classes");
+    plan_controls(index, '{mask_control(0), mask_control(1), mask_control(2), mask_control(3)});
+    watchdog_cycles = 200000;
+    initial_reset();
+    start_sources();
+    play_mask_plan();
+    wait_for_records(12000);
+    check_counters(frames_played, 0, 32'hF);
+
+    // The core reset flushes the frame, and CONTROL keeps its masks for the first frame after it.
+    frame = control_frame(index, mask_control(2));
+    write_frame_config(frame);
+    queue_reference(frame, ERROR_NONE, 0, 0);
+    expect_case_frame(frame, frames_played, -1, 1'b0);
+    frames_played++;
+    ticket = camera_request(frame, ERROR_NONE, 0, 0, 0, 1'b0);
+    wait_frame_line(ticket, BAND_LINES + 10 + random_below(8));
+    pulse_reset(1'b1, 1'b0, 4);
+    camera_wait(ticket);
+    if (!camera_cut[ticket]) begin
+      fail("the core reset did not cut the frame");
+    end
+    frames_played = 0;
+    expect_register(REGISTER_CONTROL, 32'(mask_control(2)), "CONTROL after a core reset");
+    queue_reference(frame, ERROR_NONE, 0, 0);
+    expect_case_frame(frame, frames_played, -1, 1'b0);
+    frames_played++;
+    ticket = camera_request(frame, ERROR_NONE, 0, 0, 0, 1'b1);
+
+    // The control reset clears CONTROL, but the running frame keeps the masks it latched.
+    wait_frame_line(ticket, 4);
+    frame = control_frame(index, mask_control(1));
+    write_frame_config(frame);
+    queue_reference(frame, ERROR_NONE, 0, 0);
+    expect_case_frame(frame, frames_played, -1, 1'b0);
+    frames_played++;
+    ticket = camera_request(frame, ERROR_NONE, 0, 0, 0, 1'b0);
+    wait_frame_line(ticket, BAND_LINES + 8 + random_below(8));
+    pulse_reset(1'b0, 1'b1, 4);
+    expect_register(REGISTER_CONTROL, 32'd0, "CONTROL after a control reset");
+
+    // the next frame, with ENABLE alone, runs unmasked
+    frame = control_frame(index, mask_control(0));
+    write_frame_config(frame);
+    queue_reference(frame, ERROR_NONE, 0, 0);
+    expect_case_frame(frame, frames_played, -1, 1'b0);
+    frames_played++;
+    ticket = camera_request(frame, ERROR_NONE, 0, 0, 0, 1'b0);
+    camera_wait(ticket);
+    wait_for_records(12000);
+    check_counters(frames_played, 0, 32'hF);
+  endtask
+
+  // Twenty one-band frames back to back, each with masks other than those of the frames 1, 2 and 4 before it,
+  // so that a frame that took another frame's entry of the mask table would lose or gain records. Short random
+  // stalls of m_def_tready and some long ones. Then CONTROL written in each clk cycle around a frame's first beat.
+  task automatic run_mask_change();
+    int index;
+    int masks [$];
+    int choices [$];
+    int controls [$];
+    int ticket;
+    int control;
+    int next_control;
+    int taken;
+    int distance;
+    int applied_near;
+    int kept_near;
+    longint start;
+    string listing;
+
+    index = find_case("mask_change");
+    listing = "";
+    for (int n = 0; n < 20; n++) begin
+      choices.delete();
+      for (int value = 0; value < 4; value++) begin
+        if ((n < 1 || masks[n - 1] != value) && (n < 2 || masks[n - 2] != value) && (n < 4 || masks[n - 4] != value)) begin
+          choices.push_back(value);
+        end
+      end
+      masks.push_back(choices[random_below(choices.size())]);
+      controls.push_back(mask_control(masks[n]));
+      listing = {listing, $sformatf(" %0d", masks[n])};
+    end
+    $display("masks of the frames:%s", listing);
+    plan_controls(index, controls);
+    watchdog_cycles = 300000;
+    ready_mode = 1;
+    drops_allowed = 1'b1;
+    initial_reset();
+    start_sources();
+    start = cycle;
+    for (int frame = 1; frame < 20; frame += 3) begin
+      ready_low_start.push_back(start + frame * BAND_LINES * LINE_CYCLES + random_below(4000));
+      ready_low_stop.push_back(ready_low_start[ready_low_start.size() - 1] + 1500 + random_below(5000));
+    end
+    play_mask_plan();
+    wait_for_records(12000);
+    check_counters(frames_played, 0, 32'hF);
+    if (total_dropped == 0) begin
+      fail("no record dropped: the stalls of m_def_tready never filled the output FIFO");
+    end
+
+    // A write accepted at or before the edge that takes the first beat applies to the frame, a later one to the
+    // next frame. Even trials start the frame at a clk_ctl edge and odd ones between two, and the write is issued
+    // 9 to 2 cycles ahead of it. The frames keep their numbers from above.
+    control = mask_control(1);
+    write_register(REGISTER_CONTROL, 32'(control));
+    applied_near = 0;
+    kept_near = 0;
+    for (int trial = 0; trial < 16; trial++) begin
+      next_control = mask_control(((control >> 2) ^ (1 + random_below(3))) & 3);
+      start = cycle + 25 + ((trial % 2 == 0) == (ctl_phase === 1'b1) ? 0 : 1);
+      queue_reference(frame_plan[0], ERROR_NONE, 0, 0);
+      ticket = camera_request(frame_plan[0], ERROR_NONE, 0, 0, start, 1'b0);
+      while (cycle < start + trial / 2 - 9) begin
+        step();
+      end
+      write_register(REGISTER_CONTROL, 32'(next_control));
+      wait_frame_line(ticket, 1);
+      if (live_first_cycle != start) begin
+        fail($sformatf("frame started at edge %0d, planned %0d", live_first_cycle, start));
+      end
+      distance = int'(write_accept_cycle - live_first_cycle);
+      taken = distance <= 0 ? next_control : control;
+      $display("CONTROL %0h accepted %0d cycles after the first beat: the frame runs with %0h", next_control, distance,
+               taken);
+      if (distance == 0) begin
+        applied_near++;
+      end
+      if (distance == 1) begin
+        kept_near++;
+      end
+      expect_case_frame(control_frame(index, taken), frames_played, -1, 1'b0);
+      frames_played++;
+      control = next_control;
+      camera_wait(ticket);
+    end
+    if (applied_near == 0 || kept_near == 0) begin
+      fail($sformatf("%0d writes accepted at the edge of a first beat and %0d at the edge after it", applied_near,
+                     kept_near));
+    end
+    wait_for_records(12000);
+    check_counters(frames_played, 0, 32'hF);
+  endtask
+
+  // Overflow tiles of either class and of both, under every mask setting. Each must keep its overflow record.
+  task automatic run_mask_overflow();
+    int index;
+    index = find_case("mask_overflow");
+    plan_controls(index, '{mask_control(0), mask_control(1), mask_control(2), mask_control(3), mask_control(2),
+                           mask_control(3), mask_control(0), mask_control(1)});
+    watchdog_cycles = 20000 + 8000 * plan_bands();
+    initial_reset();
+    start_sources();
+    play_mask_plan();
+    wait_for_records(12000);
+    check_counters(frames_played, 0, 32'hF);
+    if (total_overflow != 4 * frames_played) begin
+      fail($sformatf("%0d overflow tiles in %0d frames of four each", total_overflow, frames_played));
+    end
+  endtask
+
+  // m_def_tready held low for 2000 to 11000 cycles from a random point in each frame's first band, while tiles
+  // with up to 70 blobs, some of a masked class only, are read into the full output FIFO. The longer holds keep
+  // the first band's status waiting until the second band ends. In the second frame the hold lasts 16000 to
+  // 18000 cycles, so that the next frame's first band ends too and its status is merged with the second band's.
+  task automatic run_mask_held();
+    int index;
+    int first_ticket;
+    index = find_case("mask_held");
+    plan_controls(index, '{mask_control(1), mask_control(2), mask_control(3), mask_control(0), mask_control(2),
+                           mask_control(1)});
+    watchdog_cycles = 30000 + 8000 * plan_bands();
+    drops_allowed = 1'b1;
+    initial_reset();
+    start_sources();
+    first_ticket = camera_requests + 1;
+    fork
+      play_mask_plan();
+      for (int i = 0; i < frame_plan.size(); i++) begin
+        while (camera_current != first_ticket + i) begin
+          step();
+        end
+        ready_low_start.push_back(live_first_cycle + BAND_LINES * LINE_CYCLES + 300 + random_below(1500));
+        ready_low_stop.push_back(ready_low_start[i] + (i == 1 ? 16000 : 2000) + random_below(i == 1 ? 2000 : 9000));
+      end
+    join
+    wait_for_records(20000);
+    check_counters(frames_played, 0, 32'hF);
+    if (total_dropped == 0 || total_merged == 0) begin
+      fail($sformatf("the stalls gave %0d dropped records and %0d merged status records", total_dropped, total_merged));
+    end
+  endtask
+
+  initial begin
+    @(run_start);
+    if (test_name == "mask_classes") begin
+      run_mask_classes();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(run_start);
+    if (test_name == "mask_change") begin
+      run_mask_change();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(run_start);
+    if (test_name == "mask_overflow") begin
+      run_mask_overflow();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(run_start);
+    if (test_name == "mask_held") begin
+      run_mask_held();
+      finish_run();
+    end
+  end
diff -ruN a/tb/bench_runs.svh b/tb/bench_runs.svh
--- a/tb/bench_runs.svh
+++ b/tb/bench_runs.svh
@@ -728,6 +728,7 @@
     logic [7:0] read_write [5];
     logic [31:0] masks [5];
     logic [31:0] value;
+    logic [31:0] control_values [6];
 
     single = single_band_frame("config_change");
     watchdog_cycles = 60000;
@@ -737,7 +738,8 @@
     read_only = '{REGISTER_ID, REGISTER_STATUS, REGISTER_FRAMES, REGISTER_BANDS_DONE, REGISTER_RECORDS_SENT,
                   REGISTER_RECORDS_DROPPED, REGISTER_TILES_OVERFLOW, REGISTER_TILES_SKIPPED, REGISTER_LINE_ERRORS};
     read_write = '{REGISTER_CONTROL, REGISTER_PIXEL_THRESHOLD, REGISTER_BANDS, REGISTER_AREA_EXTRA, REGISTER_AREA_MISSING};
-    masks = '{32'h1, 32'hFF, 32'h3F, 32'h7FF, 32'h7FF};
+    masks = '{32'hD, 32'hFF, 32'h3F, 32'h7FF, 32'h7FF};
+    control_values = '{32'h4, 32'h8, 32'hE, 32'hFFFF_FFF3, 32'h9, 32'hC};
 
     // reset values
     expect_register(REGISTER_ID, ID_VALUE, "ID");
@@ -786,6 +788,18 @@
     end
     write_register(REGISTER_BANDS, 32'd0);
     expect_register(REGISTER_BANDS, 32'd1, "BANDS written with 0");
+
+    // class masks, alone and with CLEAR_COUNTERS, and their byte lane
+    write_register(REGISTER_CONTROL, 32'd0);
+    foreach (control_values[i]) begin
+      write_register(REGISTER_CONTROL, control_values[i]);
+      expect_register(REGISTER_CONTROL, control_values[i] & 32'hD, $sformatf("CONTROL written with %08h", control_values[i]));
+    end
+    axi_write(REGISTER_CONTROL, 32'h0000_0000, 4'b1110, response, done);
+    expect_register(REGISTER_CONTROL, 32'hC, "CONTROL after a write without lane 0");
+    axi_write(REGISTER_CONTROL, 32'h0000_0004, 4'b0001, response, done);
+    expect_register(REGISTER_CONTROL, 32'h4, "CONTROL after a write of lane 0");
+    write_register(REGISTER_CONTROL, 32'd0);
     for (int round = 0; round < 4; round++) begin
       foreach (read_write[i]) begin
         value = random_next();
diff -ruN a/tb/elaenia_aoi_tb.sv b/tb/elaenia_aoi_tb.sv
--- a/tb/elaenia_aoi_tb.sv
+++ b/tb/elaenia_aoi_tb.sv
@@ -21,7 +21,7 @@
   localparam logic [7:0] REGISTER_TILES_SKIPPED = 8'h34;
   localparam logic [7:0] REGISTER_LINE_ERRORS = 8'h38;
 
-  localparam logic [31:0] ID_VALUE = 32'hAE1A_0100 | 32'(SEARCH_RANGE);
+  localparam logic [31:0] ID_VALUE = 32'hAE1A_1100 | 32'(SEARCH_RANGE);
 
   // responses
   localparam logic [1:0] OKAY = 2'd0;
@@ -198,6 +198,7 @@
   `include "bench_checks.svh"
   `include "bench_drivers.svh"
   `include "bench_runs.svh"
+  `include "bench_mask_runs.svh"
 
   // run selection
   initial begin
diff -ruN a/tb/run_bench.py b/tb/run_bench.py
--- a/tb/run_bench.py
+++ b/tb/run_bench.py
@@ -6,16 +6,25 @@
 import subprocess
 import sys
 import time
+import tomllib
 
 parser = argparse.ArgumentParser(description=__doc__)
 parser.add_argument("--build", default="build/bench", help="build folder")
 parser.add_argument("--design", default="design.json", help="design description")
 parser.add_argument("--only", nargs="*", default=[], help="runs to keep, by test name")
+parser.add_argument("--config", help="sign-off configuration whose extra benches of the same top add their runs")
 args = parser.parse_args()
 
 with open(args.design) as handle:
     design = json.load(handle)
 bench = design["bench"]
+runs = list(bench["plusargs"])
+if args.config:
+    with open(args.config, "rb") as handle:
+        for extra in tomllib.load(handle).get("extra_bench", []):
+            if extra["top"] != bench["top"] or extra.get("files", bench["files"]) != bench["files"]:
+                sys.exit(f"{args.config}: an extra bench is not the bench of design.json")
+            runs += extra["plusargs"]
 
 # SRAM macros from the kit's functional models, the clock gate from the cell model
 sram_folder = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
@@ -42,7 +51,7 @@
 period = design["clocks"][0]["period_ns"]
 failures = 0
 total = 0.0
-for plusargs in bench["plusargs"]:
+for plusargs in runs:
     words = plusargs.split()
     name = ",".join(word.lstrip("+") for word in words)
     test = next((word.split("=", 1)[1] for word in words if word.startswith("+test=")), "")
