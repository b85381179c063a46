// Unit test of search_array
`timescale 1ns / 1ps

module search_array_tb;
  import elaenia_pkg::*;

  localparam int SPAN = 2 * SEARCH_RANGE + 1;
  localparam int READS = TILE_SIZE + 2 * SEARCH_RANGE;
  localparam int LIVE_FIRST = 2 * SEARCH_RANGE;
  localparam int SCORE_DELAY = 3;

  logic                        clk = 1'b0;
  logic                        reset_n = 1'b0;
  logic                        search_active = 1'b0;
  logic                        search_window_valid = 1'b0;
  logic                        search_live_valid = 1'b0;
  logic                        search_first = 1'b0;
  logic                        search_last = 1'b0;
  logic [WINDOW_BITS-1:0]      window_data = '0;
  logic [TILE_SIZE-1:0]        live_row = '0;
  logic [LANES*SCORE_BITS-1:0] scores;
  logic                        scores_valid;

  int errors = 0;
  int tiles_checked = 0;

  search_array dut (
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

  always #4.35 clk = ~clk;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // one tile's rows and its expected scores
  logic [WINDOW_BITS-1:0] window_rows [READS];
  logic [TILE_SIZE-1:0]   live_rows [TILE_SIZE];
  int                     expected [LANES];

  function automatic logic [31:0] random_bits(input int density);
    logic [31:0] bits;
    for (int i = 0; i < 32; i++) begin
      bits[i] = ($urandom_range(0, 99) < density);
    end
    return bits;
  endfunction

  task automatic make_tile(input int density);
    for (int row = 0; row < READS; row++) begin
      window_rows[row] = {random_bits(density), random_bits(density)};
    end
    for (int y = 0; y < TILE_SIZE; y++) begin
      live_rows[y] = random_bits(density);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      int dy;
      int dx;
      dy = lane / SPAN;
      dx = lane % SPAN;
      expected[lane] = 0;
      for (int y = 0; y < TILE_SIZE; y++) begin
        expected[lane] += $countones(live_rows[y] ^ window_rows[y + dy][dx +: TILE_SIZE]);
      end
    end
  endtask

  // rows every other cycle, with garbage on the window between them as the compare reads would leave
  task automatic run_pass(input int rows_sent);
    for (int row = 0; row < rows_sent; row++) begin
      @(negedge clk);
      search_window_valid <= 1'b1;
      window_data <= window_rows[row];
      search_live_valid <= row >= LIVE_FIRST;
      live_row <= (row >= LIVE_FIRST) ? live_rows[row-LIVE_FIRST] : 32'($urandom);
      search_first <= row == 0;
      search_last <= row == READS - 1;
      @(negedge clk);
      search_window_valid <= 1'b0;
      search_live_valid <= 1'b0;
      search_first <= 1'b0;
      search_last <= 1'b0;
      window_data <= {$urandom, $urandom};
      live_row <= $urandom;
    end
  endtask

  // called in the cycle after the last row
  task automatic check_scores();
    for (int delay = 2; delay < SCORE_DELAY; delay++) begin
      @(negedge clk);
      if (scores_valid) begin
        fail($sformatf("scores_valid %0d cycles after the last row", delay));
      end
    end
    @(negedge clk);
    if (!scores_valid) begin
      fail("no scores_valid");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (scores[lane*SCORE_BITS +: SCORE_BITS] !== SCORE_BITS'(expected[lane])) begin
        fail($sformatf("lane %0d score %0d, expected %0d", lane, scores[lane*SCORE_BITS +: SCORE_BITS],
                       expected[lane]));
      end
    end
    @(negedge clk);
    if (scores_valid) begin
      fail("scores_valid longer than one cycle");
    end
    tiles_checked++;
  endtask

  initial begin
    logic [LANES*SCORE_BITS-1:0] held;
    repeat (4) @(negedge clk);
    reset_n <= 1'b1;
    @(negedge clk);
    search_active <= 1'b1;

    // back-to-back tiles of several densities, including blank and full ones
    for (int tile = 0; tile < 40; tile++) begin
      make_tile((tile % 5 == 0) ? 0 : (tile % 5 == 1) ? 100 : $urandom_range(10, 60));
      run_pass(READS);
      check_scores();
    end

    // an abandoned pass, the clock gated, then a full pass
    make_tile(30);
    run_pass(READS / 2);
    search_active <= 1'b0;
    repeat (20) @(negedge clk);
    search_active <= 1'b1;
    make_tile(45);
    run_pass(READS);
    check_scores();

    // scores hold while the array is gated
    held = scores;
    search_active <= 1'b0;
    repeat (3) begin
      @(negedge clk);
      search_window_valid <= 1'b1;
      search_live_valid <= 1'b1;
      search_first <= 1'b1;
      window_data <= {$urandom, $urandom};
      live_row <= $urandom;
    end
    @(negedge clk);
    search_window_valid <= 1'b0;
    search_live_valid <= 1'b0;
    search_first <= 1'b0;
    repeat (4) @(negedge clk);
    if (scores !== held || scores_valid) begin
      fail("the gated array changed");
    end

    if (errors == 0 && tiles_checked == 41) begin
      $display("search_array_tb PASS, %0d tiles checked", tiles_checked);
    end else begin
      $fatal(1, "search_array_tb FAIL with %0d errors, %0d tiles checked", errors, tiles_checked);
    end
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "search_array_tb FAIL on the watchdog");
  end

endmodule
