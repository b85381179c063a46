// Unit test of compare: marks of random windows against the 3 x 3 rule, read pacing, skipped and cut tiles
`timescale 1ns / 1ps

module compare_tb;
  import elaenia_pkg::*;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  logic                       compare_ready;
  logic                       compare_window_valid;
  logic                       compare_live_valid;
  logic                       compare_first;
  logic                       compare_last;
  logic [WINDOW_BITS-1:0]     window_data;
  logic [WINDOW_BITS-1:0]     window_known;
  logic [TILE_SIZE-1:0]       live_row;
  logic                       tile_valid = 1'b0;
  tile_info_t                 tile_info = '0;
  logic                       mark_valid;
  logic                       mark_ready = 1'b0;
  logic [TILE_SIZE-1:0]       mark_extra;
  logic [TILE_SIZE-1:0]       mark_missing;
  logic [COORDINATE_BITS-1:0] mark_row;
  logic                       mark_first;
  logic                       mark_last;
  tile_info_t                 mark_info;
  logic                       compare_overflow;
  logic                       compare_pass;

  compare dut (
    .clk                 (clk),
    .reset_n             (reset_n),
    .test_mode           (1'b0),
    .compare_ready       (compare_ready),
    .compare_window_valid(compare_window_valid),
    .compare_live_valid  (compare_live_valid),
    .compare_first       (compare_first),
    .compare_last        (compare_last),
    .window_data         (window_data),
    .window_known        (window_known),
    .live_row            (live_row),
    .tile_valid          (tile_valid),
    .tile_info           (tile_info),
    .compare_overflow    (compare_overflow),
    .compare_pass        (compare_pass),
    .mark_valid          (mark_valid),
    .mark_ready          (mark_ready),
    .mark_extra          (mark_extra),
    .mark_missing        (mark_missing),
    .mark_row            (mark_row),
    .mark_first          (mark_first),
    .mark_last           (mark_last),
    .mark_info           (mark_info)
  );

  always #5 clk = ~clk;

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // tile contents and expected beats

  localparam int READS = TILE_SIZE + 2;

  typedef struct {
    logic [TILE_SIZE-1:0]       extra;
    logic [TILE_SIZE-1:0]       missing;
    logic [COORDINATE_BITS-1:0] row;
    logic                       first;
    logic                       last;
    tile_info_t                 info;
  } beat_t;

  logic [WINDOW_BITS-1:0] tile_data [READS];
  logic [WINDOW_BITS-1:0] tile_known [READS];
  logic [TILE_SIZE-1:0]   tile_live [READS];
  beat_t                  expected [$];
  int                     reads = READS;
  int                     columns = TILE_SIZE;

  // copper density in percent, unknown columns at the left or right, unknown rows at the top or bottom
  function automatic void make_tile(input int density, input int live_density);
    int unknown_left = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 12) : 0;
    int unknown_right = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 12) : 0;
    int unknown_top = ($urandom_range(0, 5) == 0) ? $urandom_range(1, 8) : 0;
    int unknown_bottom = ($urandom_range(0, 5) == 0) ? $urandom_range(1, 8) : 0;
    for (int k = 0; k < reads; k++) begin
      for (int b = 0; b < WINDOW_BITS; b++) begin
        tile_known[k][b] = b >= unknown_left && b < WINDOW_BITS - unknown_right && k >= unknown_top
                           && k < reads - unknown_bottom;
        tile_data[k][b] = tile_known[k][b] && $urandom_range(0, 99) < density;
      end
      for (int x = 0; x < columns; x++) begin
        tile_live[k][x] = $urandom_range(0, 99) < live_density;
      end
    end
  endfunction

  // the rows of reads 2 to last_read, as the labeler must see them
  function automatic void expect_rows(input tile_info_t info, input int last_read, input bit complete);
    bit first = 1'b1;
    for (int k = 2; k <= last_read; k++) begin
      beat_t beat;
      for (int x = 0; x < columns; x++) begin
        logic any = 1'b0;
        logic all = 1'b1;
        for (int r = k - 2; r <= k; r++) begin
          for (int b = x; b <= x + 2; b++) begin
            any = any | tile_data[r][b] | ~tile_known[r][b];
            all = all & tile_data[r][b] & tile_known[r][b];
          end
        end
        beat.extra[x] = tile_live[k][x] & ~any;
        beat.missing[x] = ~tile_live[k][x] & all;
      end
      beat.row = 5'(k - 2);
      beat.first = first;
      beat.last = complete && k == READS - 1;
      beat.info = info;
      if (beat.extra != '0 || beat.missing != '0 || beat.last) begin
        expected.push_back(beat);
        first = 1'b0;
      end
    end
    if (!complete) begin
      beat_t beat;
      beat.extra = '0;
      beat.missing = '0;
      beat.row = '0;
      beat.first = first;
      beat.last = 1'b1;
      beat.info = info;
      beat.info.skipped = 1'b1;
      expected.push_back(beat);
    end
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // tile_seq model: one read or one skipped tile_valid per cycle with compare_ready high, data three cycles later

  typedef struct packed {
    logic                   window_valid;
    logic                   live_valid;
    logic                   first;
    logic                   last;
    logic [WINDOW_BITS-1:0] data;
    logic [WINDOW_BITS-1:0] known;
    logic [TILE_SIZE-1:0]   live;
  } slot_t;

  slot_t issue = '0;
  slot_t pipe [READ_LATENCY];
  int    issue_percent = 100;
  int    ready_cycles = 0;
  int    read_cycles = 0;

  initial begin
    for (int i = 0; i < READ_LATENCY; i++) begin
      pipe[i] = '0;
    end
  end

  always @(posedge clk) begin
    pipe[0] <= issue;
    for (int i = 1; i < READ_LATENCY; i++) begin
      pipe[i] <= pipe[i-1];
    end
    ready_cycles += int'(reset_n & compare_ready);
    read_cycles += int'(issue.window_valid);
    if ((issue.window_valid || tile_valid) && !compare_ready) begin
      fail("read issued without compare_ready");
    end
  end

  assign compare_window_valid = pipe[READ_LATENCY-1].window_valid;
  assign compare_live_valid = pipe[READ_LATENCY-1].live_valid;
  assign compare_first = pipe[READ_LATENCY-1].first;
  assign compare_last = pipe[READ_LATENCY-1].last;
  assign window_data = pipe[READ_LATENCY-1].data;
  assign window_known = pipe[READ_LATENCY-1].known;
  assign live_row = pipe[READ_LATENCY-1].live;

  // waits for a cycle in which a slot may be used, and leaves the time just after the falling edge
  task automatic next_slot();
    @(negedge clk);
    issue = '0;
    tile_valid = 1'b0;
    while (!compare_ready || $urandom_range(0, 99) >= issue_percent) begin
      @(negedge clk);
    end
  endtask

  int tile_number = 0;

  function automatic tile_info_t next_info();
    tile_info_t info;
    info = '0;
    info.band_info.band = 6'(tile_number / 32);
    info.tile = 5'(tile_number % 32);
    info.shift_x = 5'($urandom_range(0, 31));
    info.shift_y = 5'($urandom_range(0, 31));
    info.band_info.config_data.area_extra = 11'($urandom);
    tile_number++;
    return info;
  endfunction

  // cut_after is the number of reads before the cut, or -1 for a whole tile
  task automatic run_tile(input int cut_after);
    tile_info_t info;
    info = next_info();
    expect_rows(info, (cut_after < 0) ? READS - 1 : cut_after - 1, cut_after < 0);
    for (int k = 0; k < READS; k++) begin
      if (k == cut_after) begin
        break;
      end
      next_slot();
      issue.window_valid = 1'b1;
      issue.live_valid = k >= 2;
      issue.first = k == 0;
      issue.last = k == READS - 1;
      issue.data = tile_data[k];
      issue.known = tile_known[k];
      issue.live = tile_live[k];
      if (k == 0) begin
        tile_valid = 1'b1;
        tile_info = info;
      end
    end
    if (cut_after >= 0) begin
      next_slot();
      tile_valid = 1'b1;
      tile_info = info;
      tile_info.skipped = 1'b1;
    end
  endtask

  task automatic skip_tile();
    tile_info_t info;
    info = next_info();
    info.skipped = 1'b1;
    expected.push_back('{extra: '0, missing: '0, row: '0, first: 1'b1, last: 1'b1, info: info});
    next_slot();
    tile_valid = 1'b1;
    tile_info = info;
  endtask

  task automatic idle_slots();
    @(negedge clk);
    issue = '0;
    tile_valid = 1'b0;
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // labeler side

  int ready_percent = 100;
  int beats_checked = 0;

  always @(negedge clk) begin
    mark_ready = $urandom_range(0, 99) < ready_percent;
  end

  always @(posedge clk) begin
    if (reset_n && mark_valid && mark_ready) begin
      beat_t want;
      if (expected.size() == 0) begin
        fail("beat without a row");
      end else begin
        want = expected.pop_front();
        beats_checked++;
        if (mark_extra != want.extra || mark_missing != want.missing) begin
          fail($sformatf("tile %0d row %0d marks %h %h, expected %h %h", want.info.tile, want.row, mark_extra,
                         mark_missing, want.extra, want.missing));
        end
        if (!want.info.skipped && mark_row != want.row) begin
          fail($sformatf("tile %0d row %0d, expected %0d", want.info.tile, mark_row, want.row));
        end
        if (mark_first != want.first || mark_last != want.last) begin
          fail($sformatf("tile %0d row %0d first %b last %b, expected %b %b", want.info.tile, want.row, mark_first,
                         mark_last, want.first, want.last));
        end
        // a cut reaches the information of rows already waiting, so the skipped flag counts on the end beat only
        if (want.last ? (mark_info != want.info) : ((mark_info | 65'd1) != (want.info | 65'd1))) begin
          fail($sformatf("tile %0d info %h, expected %h", want.info.tile, mark_info, want.info));
        end
      end
    end
    if (reset_n && dut.fifo_count > 4) begin
      fail("mark FIFO overflow");
    end
  end

  task automatic drain();
    int guard = 0;
    idle_slots();
    while (expected.size() > 0 && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 20000) begin
      fail($sformatf("%0d beats never came", expected.size()));
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // runs

  initial begin : main
    repeat (3) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;

    // dense and sparse windows at full pace
    for (int i = 0; i < 40; i++) begin
      make_tile($urandom_range(0, 100), $urandom_range(0, 100));
      run_tile(-1);
    end
    drain();
    $display("full pace: %0d beats", beats_checked);

    // all-bare reference with copper live rows, and the opposite: every row has marks
    make_tile(0, 100);
    run_tile(-1);
    make_tile(100, 0);
    run_tile(-1);
    drain();

    // a slow labeler, random read gaps, skipped and cut tiles
    ready_percent = 30;
    issue_percent = 60;
    for (int i = 0; i < 200; i++) begin
      int kind;
      kind = $urandom_range(0, 9);
      make_tile($urandom_range(0, 100), $urandom_range(0, 100));
      if (kind == 0) begin
        skip_tile();
      end else if (kind == 1) begin
        run_tile($urandom_range(1, READS - 1));
      end else begin
        run_tile(-1);
      end
    end
    drain();
    $display("with stalls: %0d beats", beats_checked);

    // a burst of skipped tiles, as at a band deadline
    ready_percent = 50;
    issue_percent = 100;
    make_tile(50, 50);
    run_tile(5);
    for (int i = 0; i < 20; i++) begin
      skip_tile();
    end
    drain();

    // read pace with the labeler always ready and sparse marks
    ready_percent = 100;
    ready_cycles = 0;
    read_cycles = 0;
    begin
      longint start;
      start = cycle;
      for (int i = 0; i < 16; i++) begin
        make_tile(40, 50);
        run_tile(-1);
      end
      drain();
      $display("FIGURE compare_cycles_per_tile %0.1f", real'(cycle - start) / 16.0);
    end

    if (errors == 0) begin
      $display("compare: %0d beats checked", beats_checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin : watchdog
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
