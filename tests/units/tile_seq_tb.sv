// Unit test of tile_seq with the ring, the live banks, the search array, argmin and tracker
`timescale 1ns / 1ps

module tile_seq_tb;
  import elaenia_pkg::*;

  localparam int SPAN = 2 * SEARCH_RANGE + 1;
  localparam int BAND_PERIOD = 5120;
  localparam int FRAMES = 2;
  localparam int MAX_ROWS = 128;
  localparam int COMPARE_READS = TILE_SIZE + 2;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #4.35 clk = ~clk;

  // counted on the falling edge so that every check on the rising edge sees the same value
  always @(negedge clk) begin
    cycle++;
  end

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // test settings
  string test;
  int    drain_cycles;
  int    capacity;
  int    ready_drop;
  int    reference_start;
  int    expect_skips;

  // units
  logic                         band_start = 1'b0;
  logic                         band_start_bank = 1'b0;
  logic                         band_ready = 1'b0;
  band_info_t                   band_ready_info = '0;
  logic [LINE_COUNT_BITS-1:0]   ref_lines_written = '0;
  logic                         ref_frame_valid = 1'b0;
  logic [LINE_COUNT_BITS-1:0]   ref_frame_base = '0;
  logic                         ref_frame_pop;
  logic [LINE_COUNT_BITS-1:0]   ring_free_line;
  logic                         ring_read_valid;
  logic                         ring_read;
  logic [5:0]                   ring_read_line;
  logic [10:0]                  ring_read_column;
  logic                         ring_write = 1'b0;
  logic                         ring_write_odd = 1'b0;
  logic [8:0]                   ring_write_address = '0;
  logic [63:0]                  ring_write_data = '0;
  logic [WINDOW_BITS-1:0]       window_data;
  logic [WINDOW_BITS-1:0]       window_known;
  logic                         live_write = 1'b0;
  logic                         live_write_bank = 1'b0;
  logic [8:0]                   live_write_address = '0;
  logic [63:0]                  live_write_data = '0;
  logic                         live_read;
  logic                         live_read_bank;
  logic [8:0]                   live_read_address;
  logic                         live_read_half;
  logic [TILE_SIZE-1:0]         live_row;
  logic                         search_window_valid;
  logic                         search_live_valid;
  logic                         search_first;
  logic                         search_last;
  logic                         search_active;
  logic [LANES*SCORE_BITS-1:0]  scores;
  logic                         scores_valid;
  logic                         best_valid;
  logic signed [3:0]            best_dx;
  logic signed [3:0]            best_dy;
  logic signed [SHIFT_BITS-1:0] center_x;
  logic signed [SHIFT_BITS-1:0] center_y;
  logic                         shift_valid;
  logic signed [SHIFT_BITS-1:0] shift_x;
  logic signed [SHIFT_BITS-1:0] shift_y;
  logic signed [SHIFT_BITS-1:0] next_center_x;
  logic signed [SHIFT_BITS-1:0] next_center_y;
  logic                         compare_ready = 1'b0;
  logic                         compare_window_valid;
  logic                         compare_live_valid;
  logic                         compare_first;
  logic                         compare_last;
  logic                         tile_valid;
  tile_info_t                   tile_info;
  logic                         band_active;
  logic                         band_running;

  assign band_running = dut.band_running;

  // No frame closes without its last band and no tile overflows here, so the unit keeps its earlier schedule.
  tile_seq dut (
    .clk                 (clk),
    .reset_n             (reset_n),
    .test_mode           (1'b0),
    .band_start          (band_start),
    .band_start_bank     (band_start_bank),
    .frame_closed        (1'b0),
    .band_ready          (band_ready),
    .band_ready_info     (band_ready_info),
    .ref_lines_written   (ref_lines_written),
    .ref_frame_valid     (ref_frame_valid),
    .ref_frame_base      (ref_frame_base),
    .ref_frame_pop       (ref_frame_pop),
    .ring_free_line      (ring_free_line),
    .ring_read_valid     (ring_read_valid),
    .ring_read           (ring_read),
    .ring_read_line      (ring_read_line),
    .ring_read_column    (ring_read_column),
    .live_read           (live_read),
    .live_read_bank      (live_read_bank),
    .live_read_address   (live_read_address),
    .live_read_half      (live_read_half),
    .search_window_valid (search_window_valid),
    .search_live_valid   (search_live_valid),
    .search_first        (search_first),
    .search_last         (search_last),
    .search_active       (search_active),
    .center_x            (center_x),
    .center_y            (center_y),
    .shift_valid         (shift_valid),
    .shift_x             (shift_x),
    .shift_y             (shift_y),
    .next_center_x       (next_center_x),
    .next_center_y       (next_center_y),
    .compare_ready       (compare_ready),
    .compare_window_valid(compare_window_valid),
    .compare_live_valid  (compare_live_valid),
    .compare_first       (compare_first),
    .compare_last        (compare_last),
    .tile_valid          (tile_valid),
    .tile_info           (tile_info),
    .compare_overflow    (1'b0),
    .compare_overflow_pass(1'b0),
    .band_active         (band_active)
  );

  ref_ring u_ref_ring (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .ring_write        (ring_write),
    .ring_write_odd    (ring_write_odd),
    .ring_write_address(ring_write_address),
    .ring_write_data   (ring_write_data),
    .ring_read_valid   (ring_read_valid),
    .ring_read         (ring_read),
    .ring_read_line    (ring_read_line),
    .ring_read_column  (ring_read_column),
    .window_data       (window_data),
    .window_known      (window_known)
  );

  live_buf u_live_buf (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .live_write        (live_write),
    .live_write_bank   (live_write_bank),
    .live_write_address(live_write_address),
    .live_write_data   (live_write_data),
    .live_read         (live_read),
    .live_read_bank    (live_read_bank),
    .live_read_address (live_read_address),
    .live_read_half    (live_read_half),
    .live_row          (live_row)
  );

  search_array u_search_array (
    .clk                (clk),
    .reset_n            (reset_n),
    .test_mode          (1'b0),
    .search_active      (search_active),
    .search_window_valid(search_window_valid),
    .search_live_valid  (search_live_valid),
    .search_first       (search_first),
    .search_last        (search_last),
    .window_data        (window_data),
    .live_row           (live_row),
    .scores             (scores),
    .scores_valid       (scores_valid)
  );

  argmin u_argmin (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (1'b0),
    .search_active(search_active),
    .scores       (scores),
    .scores_valid (scores_valid),
    .best_valid   (best_valid),
    .best_dx      (best_dx),
    .best_dy      (best_dy)
  );

  tracker u_tracker (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (1'b0),
    .best_valid   (best_valid),
    .best_dx      (best_dx),
    .best_dy      (best_dy),
    .center_x     (center_x),
    .center_y     (center_y),
    .shift_valid  (shift_valid),
    .shift_x      (shift_x),
    .shift_y      (shift_y),
    .next_center_x(next_center_x),
    .next_center_y(next_center_y)
  );

  // images
  // The reference is random copper. The live image is the reference seen through a shift that drifts by at
  // most one pixel from tile to tile and goes past the clamp, with a little noise. In frame 0 the first
  // tiles move down by three rows from band to band, so that a band starts from a clamped center.
  logic [LINE_PIXELS-1:0] live_image [FRAMES][MAX_ROWS];
  logic [LINE_PIXELS-1:0] ref_image [FRAMES][MAX_ROWS];
  int                     frame_bands [FRAMES];

  function automatic bit reference(input int frame, input int x, input int y);
    if (x < 0 || x >= LINE_PIXELS || y < 0 || y >= BAND_LINES * frame_bands[frame]) begin
      return 1'b0;
    end
    return ref_image[frame][y][x];
  endfunction

  function automatic bit live(input int frame, input int x, input int y);
    return live_image[frame][y][x];
  endfunction

  task automatic make_images();
    frame_bands[0] = 4;
    frame_bands[1] = 3;
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int y = 0; y < MAX_ROWS; y++) begin
        for (int x = 0; x < LINE_PIXELS; x++) begin
          ref_image[frame][y][x] = ($urandom_range(0, 99) < 35);
        end
      end
      for (int y = 0; y < BAND_LINES * frame_bands[frame]; y++) begin
        for (int x = 0; x < LINE_PIXELS; x++) begin
          int tile;
          int true_x;
          int true_y;
          tile = x / TILE_SIZE;
          true_x = ((tile < 24) ? tile / 3 : 8 - (tile - 24)) - 1 + frame;
          if (frame == 0) begin
            true_y = ((y / BAND_LINES < 2) ? 3 * (y / BAND_LINES + 1) : 9) - tile / 4;
          end else begin
            true_y = -((tile / 4) % 9) + y / BAND_LINES;
          end
          live_image[frame][y][x] = reference(frame, x + true_x, y + true_y) ^ ($urandom_range(0, 63) == 0);
        end
      end
    end
  endtask

  // search model
  function automatic int search_score(input int frame, input int band, input int tile, input int center_x_now,
                                      input int center_y_now, input int dx, input int dy);
    int total;
    total = 0;
    for (int y = 0; y < TILE_SIZE; y++) begin
      for (int x = 0; x < TILE_SIZE; x++) begin
        total += live(frame, TILE_SIZE * tile + x, BAND_LINES * band + y)
               ^ reference(frame, TILE_SIZE * tile + x + center_x_now + dx, BAND_LINES * band + y + center_y_now + dy);
      end
    end
    return total;
  endfunction

  function automatic int clamp(input int value);
    return (value > CENTER_LIMIT) ? CENTER_LIMIT : (value < -CENTER_LIMIT) ? -CENTER_LIMIT : value;
  endfunction

  int model_shift_x [FRAMES][MAX_ROWS/BAND_LINES][TILES_PER_BAND];
  int model_shift_y [FRAMES][MAX_ROWS/BAND_LINES][TILES_PER_BAND];
  int band_center_x = 0;
  int band_center_y = 0;
  int searches_checked = 0;

  // scores, centers and shifts of every search
  // A search belongs to the band that runs when its first row arrives, since a band cut during the
  // search may be gone by the time its scores are out.
  // A row is prepared in the cycle before its slot, which is READ_LATENCY cycles before it arrives.
  int search_frame = 0;
  int search_band = 0;
  bit running_history [READ_LATENCY+1];

  always @(posedge clk) begin
    if (search_first) begin
      search_frame = dut.bank_info[dut.oldest_bank].frame;
      search_band = dut.bank_info[dut.oldest_bank].band;
      if (!running_history[READ_LATENCY]) begin
        fail("search of a band that is not running");
      end
    end
    for (int stage = READ_LATENCY; stage > 0; stage--) begin
      running_history[stage] = running_history[stage-1];
    end
    running_history[0] = band_running && !dut.bank_killed[dut.oldest_bank];
    if (scores_valid) begin
      int frame;
      int band;
      int tile;
      int want_x;
      int want_y;
      int best_score;
      int best_key;
      int best_x;
      int best_y;
      frame = search_frame;
      band = search_band;
      tile = dut.search_tile;
      if (tile == 0) begin
        want_x = (band == 0) ? 0 : band_center_x;
        want_y = (band == 0) ? 0 : band_center_y;
      end else begin
        want_x = clamp(model_shift_x[frame][band][tile-1]);
        want_y = clamp(model_shift_y[frame][band][tile-1]);
      end
      if (center_x != SHIFT_BITS'(want_x) || center_y != SHIFT_BITS'(want_y)) begin
        fail($sformatf("frame %0d band %0d tile %0d searched at (%0d, %0d), expected (%0d, %0d)", frame, band,
                       tile, center_x, center_y, want_x, want_y));
      end
      best_score = 1 << 30;
      best_key = 0;
      best_x = 0;
      best_y = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        int dx;
        int dy;
        int score;
        int key;
        dy = lane / SPAN - SEARCH_RANGE;
        dx = lane % SPAN - SEARCH_RANGE;
        score = search_score(frame, band, tile, want_x, want_y, dx, dy);
        key = (((dx < 0 ? -dx : dx) + (dy < 0 ? -dy : dy)) * 16 + dy + 8) * 16 + dx + 8;
        if (scores[lane*SCORE_BITS +: SCORE_BITS] != SCORE_BITS'(score)) begin
          fail($sformatf("frame %0d band %0d tile %0d lane (%0d, %0d) score %0d, expected %0d", frame, band,
                         tile, dx, dy, scores[lane*SCORE_BITS +: SCORE_BITS], score));
        end
        if (score < best_score || (score == best_score && key < best_key)) begin
          best_score = score;
          best_key = key;
          best_x = dx;
          best_y = dy;
        end
      end
      model_shift_x[frame][band][tile] = want_x + best_x;
      model_shift_y[frame][band][tile] = want_y + best_y;
      searches_checked++;
    end
  end

  // tracking loop: last accumulation two cycles after search_last, first read three before search_first
  int last_search_end = -1;
  int loop_longest = 0;
  int loop_shortest = 1 << 30;

  always @(posedge clk) begin
    if (search_first && last_search_end >= 0) begin
      int loop;
      loop = (cycle - READ_LATENCY) - (last_search_end + 2);
      loop_longest = (loop > loop_longest) ? loop : loop_longest;
      loop_shortest = (loop < loop_shortest) ? loop : loop_shortest;
      last_search_end = -1;
    end
    if (search_last) begin
      last_search_end = (dut.search_tile == 5'(TILES_PER_BAND - 1)) ? -1 : cycle;
    end
    if (!band_running) begin
      last_search_end = -1;
    end
  end

  // live receiver
  // Band n is filled in cycles n x 5120 on, word by word as the camera's lines arrive, with band_start at
  // its first beat and band_ready after its last, in alternate banks.
  int schedule_frame [$];
  int schedule_band [$];

  initial begin
    repeat (10) @(negedge clk);
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int band = 0; band < frame_bands[frame]; band++) begin
        int  index;
        logic bank;
        index = schedule_frame.size();
        bank = 1'(index);
        schedule_frame.push_back(frame);
        schedule_band.push_back(band);
        for (int step = 0; step < BAND_PERIOD; step++) begin
          int line;
          int beat;
          line = step / 160;
          beat = step % 160;
          band_start <= step == 1;
          band_start_bank <= bank;
          live_write <= beat < LINE_BEATS && beat % 8 == 7;
          live_write_bank <= bank;
          live_write_address <= {5'(line), 4'(beat / 8)};
          live_write_data <= live_image[frame][BAND_LINES * band + line][64 * (beat / 8) +: 64];
          band_ready <= step == BAND_PERIOD - 32;
          band_ready_info.config_data.enable <= 1'b1;
          band_ready_info.config_data.pixel_threshold <= 8'd128;
          band_ready_info.config_data.bands <= 6'(frame_bands[frame]);
          band_ready_info.config_data.area_extra <= 11'd4;
          band_ready_info.config_data.area_missing <= 11'd4;
          band_ready_info.frame <= 4'(frame);
          band_ready_info.band <= 6'(band);
          band_ready_info.bank <= bank;
          band_ready_info.line_error <= 1'b0;
          @(negedge clk);
        end
      end
    end
    band_start <= 1'b0;
    live_write <= 1'b0;
    band_ready <= 1'b0;
  end

  // reference receiver
  // One beat per cycle from the start cycle on, each line waiting until its row is free. A frame's base
  // line is queued with its first beat, and a line counts as written in the cycle after its last beat.
  int frame_queue [$];
  int ref_frame = 0;
  int ref_line = 0;
  int ref_beat = 0;
  int line_count = 0;
  bit count_pending = 0;

  always @(negedge clk) begin
    ring_write <= 1'b0;
    if (count_pending) begin
      ref_lines_written <= LINE_COUNT_BITS'(line_count);
      count_pending = 0;
    end
    if (reset_n && cycle >= reference_start && ref_frame < FRAMES
        && (ref_beat != 0 || (LINE_COUNT_BITS'(line_count) - ring_free_line) < LINE_COUNT_BITS'(RING_LINES))) begin
      if (ref_line == 0 && ref_beat == 0) begin
        frame_queue.push_back(line_count);
      end
      ring_write <= 1'b1;
      ring_write_odd <= 1'(ref_beat);
      ring_write_address <= {6'(line_count), 3'(ref_beat / 2)};
      ring_write_data <= ref_image[ref_frame][ref_line][64 * ref_beat +: 64];
      ref_beat++;
      if (ref_beat == REF_BEATS) begin
        ref_beat = 0;
        line_count++;
        count_pending = 1;
        ref_line++;
        if (ref_line == BAND_LINES * frame_bands[ref_frame]) begin
          ref_line = 0;
          ref_frame++;
        end
      end
    end
    ref_frame_valid <= frame_queue.size() != 0;
    ref_frame_base <= (frame_queue.size() != 0) ? LINE_COUNT_BITS'(frame_queue[0]) : '0;
  end

  int pops = 0;

  always @(posedge clk) begin
    if (ref_frame_pop) begin
      if (!ref_frame_valid) begin
        fail("pop with no reference frame queued");
      end else begin
        void'(frame_queue.pop_front());
        pops++;
      end
    end
  end

  // ring residency: the free line never moves back and never passes the written lines
  logic [LINE_COUNT_BITS-1:0] free_before = '0;

  always @(posedge clk) begin
    if (LINE_COUNT_BITS'(ring_free_line - free_before) >= LINE_COUNT_BITS'(1 << 15)) begin
      fail($sformatf("ring_free_line moved back from %0d to %0d", free_before, ring_free_line));
    end
    if (LINE_COUNT_BITS'(ref_lines_written - ring_free_line) >= LINE_COUNT_BITS'(1 << 15)) begin
      fail($sformatf("ring_free_line %0d passed the %0d lines written", ring_free_line, ref_lines_written));
    end
    if (band_running && !band_active) begin
      fail("band running without band_active");
    end
    free_before <= ring_free_line;
  end

  // compare model
  // compare_ready counts every ready cycle of the last three as a read in flight, as the compare must since
  // it sees a read only when its window arrives. Mark rows and skipped tiles leave at the labeler's pace.
  bit ready_history [READ_LATENCY];
  int fifo = 0;
  int drain = 0;

  always @(negedge clk) begin
    int in_flight;
    in_flight = 0;
    for (int stage = 0; stage < READ_LATENCY; stage++) begin
      in_flight += ready_history[stage];
    end
    compare_ready <= reset_n && fifo + in_flight < capacity && $urandom_range(0, 99) >= ready_drop;
  end

  // tile order, compare windows and live rows
  int  expect_index = 0;
  int  expect_tile = 0;
  bit  tile_open = 0;
  int  tile_rows = 0;
  int  tile_shift_x = 0;
  int  tile_shift_y = 0;
  int  tiles_done = 0;
  int  tiles_skipped = 0;
  int  rows_checked = 0;
  int  band_began = 0;
  int  band_longest = 0;
  int  bands_complete = 0;
  bit  band_whole = 1;

  bit         tile_pipe [READ_LATENCY];
  tile_info_t info_pipe [READ_LATENCY];
  bit         tile_valid_aligned;
  tile_info_t tile_info_aligned;

  task automatic close_tile(input bit skipped);
    tile_open = 0;
    tiles_done++;
    if (skipped) begin
      tiles_skipped++;
      band_whole = 0;
    end
    expect_tile++;
    if (expect_tile == TILES_PER_BAND) begin
      if (band_whole) begin
        bands_complete++;
      end
      band_whole = 1;
      expect_tile = 0;
      expect_index++;
    end
  endtask

  // every band raises band_running once, in order, so its wait since band_ready is known
  bit band_running_before = 0;
  int ready_cycles [$];
  int bands_begun = 0;
  int wait_longest = 0;

  always @(posedge clk) begin
    if (band_ready) begin
      ready_cycles.push_back(cycle);
    end
    if (band_running && !band_running_before) begin
      band_began = cycle;
      if (ready_cycles.size() == 0) begin
        fail("band started before it was ready");
      end else if (bands_begun++ > 0) begin
        int waited;
        waited = cycle - ready_cycles.pop_front();
        wait_longest = (waited > wait_longest) ? waited : wait_longest;
      end else begin
        void'(ready_cycles.pop_front());
      end
    end
    band_running_before = band_running;

    // rows and skipped tiles leave the model's FIFO
    if (fifo > 0) begin
      drain++;
      if (drain >= drain_cycles) begin
        fifo--;
        drain = 0;
      end
    end

    if (compare_window_valid && !ready_history[READ_LATENCY-1]) begin
      fail("compare read without compare_ready");
    end
    if (tile_valid && !compare_ready) begin
      fail("tile_valid without compare_ready");
    end

    // tiles come with their first read's slot, and are checked here when that read's window arrives
    tile_valid_aligned = tile_pipe[READ_LATENCY-1];
    tile_info_aligned = info_pipe[READ_LATENCY-1];
    for (int stage = READ_LATENCY - 1; stage > 0; stage--) begin
      tile_pipe[stage] = tile_pipe[stage-1];
      info_pipe[stage] = info_pipe[stage-1];
    end
    tile_pipe[0] = tile_valid;
    info_pipe[0] = tile_info;
    for (int stage = READ_LATENCY - 1; stage > 0; stage--) begin
      ready_history[stage] = ready_history[stage-1];
    end
    ready_history[0] = compare_ready;

    if (tile_valid_aligned) begin
      if (expect_index >= schedule_frame.size()) begin
        fail("tile after the last band");
      end else if (tile_info_aligned.band_info.frame != 4'(schedule_frame[expect_index])
                   || tile_info_aligned.band_info.band != 6'(schedule_band[expect_index])
                   || tile_info_aligned.tile != 5'(expect_tile)) begin
        fail($sformatf("tile %0d of frame %0d band %0d, expected tile %0d of frame %0d band %0d",
                       tile_info_aligned.tile, tile_info_aligned.band_info.frame, tile_info_aligned.band_info.band,
                       expect_tile,
                       schedule_frame[expect_index], schedule_band[expect_index]));
      end
      if (expect_tile == 0 && schedule_band[expect_index] == 0) begin
        band_center_x = 0;
        band_center_y = 0;
      end
      if (tile_info_aligned.skipped) begin
        fifo++;
        if (compare_window_valid) begin
          fail("skipped tile with a compare read");
        end
        close_tile(1);
      end else begin
        int frame;
        int band;
        frame = schedule_frame[expect_index];
        band = schedule_band[expect_index];
        if (tile_open) begin
          fail("tile opened twice");
        end
        if (!compare_first) begin
          fail("tile_valid without compare_first three cycles later");
        end
        tile_open = 1;
        tile_rows = 0;
        tile_shift_x = model_shift_x[frame][band][expect_tile];
        tile_shift_y = model_shift_y[frame][band][expect_tile];
        if (tile_info_aligned.shift_x != SHIFT_BITS'(tile_shift_x)
            || tile_info_aligned.shift_y != SHIFT_BITS'(tile_shift_y)) begin
          fail($sformatf("tile %0d shift (%0d, %0d), expected (%0d, %0d)", expect_tile,
                         tile_info_aligned.shift_x, tile_info_aligned.shift_y, tile_shift_x, tile_shift_y));
        end
      end
    end

    if (compare_window_valid) begin
      if (!tile_open) begin
        fail("compare read outside a tile");
      end else begin
        int                     frame;
        int                     band;
        int                     row;
        logic [WINDOW_BITS-1:0] want_data;
        logic [WINDOW_BITS-1:0] want_known;
        logic [TILE_SIZE-1:0]   want_live;
        frame = schedule_frame[expect_index];
        band = schedule_band[expect_index];
        row = BAND_LINES * band + tile_shift_y - 1 + tile_rows;
        for (int i = 0; i < WINDOW_BITS; i++) begin
          int column;
          column = TILE_SIZE * expect_tile + tile_shift_x - 1 + i;
          want_known[i] = column >= 0 && column < LINE_PIXELS && row >= 0 && row < BAND_LINES * frame_bands[frame];
          want_data[i] = reference(frame, column, row);
        end
        if (window_data !== want_data || window_known !== want_known) begin
          fail($sformatf("tile %0d compare row %0d window %h known %h, expected %h known %h", expect_tile,
                         tile_rows, window_data, window_known, want_data, want_known));
        end
        if (compare_first != (tile_rows == 0) || compare_last != (tile_rows == COMPARE_READS - 1)
            || compare_live_valid != (tile_rows >= 2)) begin
          fail($sformatf("tile %0d compare row %0d flags first %b last %b live %b", expect_tile, tile_rows,
                         compare_first, compare_last, compare_live_valid));
        end
        if (tile_rows >= 2) begin
          want_live = live_image[frame][BAND_LINES * band + tile_rows - 2][TILE_SIZE * expect_tile +: TILE_SIZE];
          if (live_row !== want_live) begin
            fail($sformatf("tile %0d compare row %0d live %h, expected %h", expect_tile, tile_rows, live_row,
                           want_live));
          end
          fifo++;
        end
        rows_checked++;
        tile_rows++;
        if (compare_last) begin
          if (expect_tile == 0) begin
            band_center_x = clamp(tile_shift_x);
            band_center_y = clamp(tile_shift_y);
          end
          if (expect_tile == TILES_PER_BAND - 1 && band_whole) begin
            int length;
            length = cycle - READ_LATENCY - band_began;
            band_longest = (length > band_longest) ? length : band_longest;
          end
          close_tile(0);
        end
      end
    end
  end

  // run
  int bands_total;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "pace";
    end
    drain_cycles = 4;
    capacity = 4;
    ready_drop = 0;
    reference_start = 0;
    expect_skips = 0;
    case (test)
      // worst-case labeler pace, no tile may be skipped
      "pace": begin
        ready_drop = 5;
      end
      // compare always ready, the band bound by its searches
      "fast": begin
        drain_cycles = 1;
        capacity = 8;
      end
      // slow labeler, bands cut at their deadline
      "deadline": begin
        drain_cycles = 8;
        expect_skips = 1;
      end
      // late reference, the first band cut during its first tiles
      "late": begin
        reference_start = 2 * BAND_PERIOD - 900;
        expect_skips = 1;
      end
      // fast compare and a late reference, the first band cut at its last tiles while the search of a
      // tile is still out
      "cut": begin
        drain_cycles = 1;
        capacity = 8;
        reference_start = 2 * BAND_PERIOD - 3202;
        expect_skips = 1;
      end
      // later still, the first band skipped without starting
      "later": begin
        reference_start = 2 * BAND_PERIOD + 100;
        expect_skips = 1;
      end
      default: begin
        $fatal(1, "tile_seq_tb FAIL: unknown test %s", test);
      end
    endcase
    void'($value$plusargs("reference_start=%d", reference_start));
    void'($value$plusargs("ready_drop=%d", ready_drop));
    void'($value$plusargs("drain=%d", drain_cycles));
    void'($value$plusargs("capacity=%d", capacity));
    void'($value$plusargs("expect_skips=%d", expect_skips));
    make_images();
    bands_total = frame_bands[0] + frame_bands[1];
    repeat (4) @(negedge clk);
    reset_n <= 1'b1;

    wait (expect_index == bands_total || cycle > (bands_total + 3) * BAND_PERIOD);
    repeat (20) @(negedge clk);

    $display("test %s: %0d bands, %0d complete, %0d tiles, %0d skipped, %0d searches, %0d compare rows", test,
             bands_total, bands_complete, tiles_done, tiles_skipped, searches_checked, rows_checked);
    $display("tracking loop %0d to %0d cycles from the last accumulation to the next tile's first read",
             loop_shortest, loop_longest);
    $display("longest complete band %0d cycles from its start to its last compare read", band_longest);
    $display("longest wait of a band after the first from band_ready to its start %0d cycles", wait_longest);
    // the ring takes the next band's new rows while a band ends early, so it can start at once
    if (test == "fast" && wait_longest > 16) begin
      fail("a band waited for its reference lines");
    end
    if (tiles_done != bands_total * TILES_PER_BAND) begin
      fail($sformatf("%0d tiles closed, expected %0d", tiles_done, bands_total * TILES_PER_BAND));
    end
    if (expect_skips == 0 && tiles_skipped != 0) begin
      fail("tiles skipped");
    end
    if (expect_skips != 0 && tiles_skipped == 0) begin
      fail("no tile skipped");
    end
    if (pops != FRAMES) begin
      fail($sformatf("%0d reference frames popped", pops));
    end
    if (loop_longest > 8 || searches_checked < 32) begin
      fail("tracking loop over 8 cycles or too few searches");
    end
    if (errors == 0) begin
      $display("tile_seq_tb PASS");
    end else begin
      $fatal(1, "tile_seq_tb FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "tile_seq_tb FAIL on the watchdog");
  end

endmodule
