// Unit test of argmin and tracker
`timescale 1ns / 1ps

module argmin_tb;
  import elaenia_pkg::*;

  localparam int SPAN = 2 * SEARCH_RANGE + 1;
  localparam int STAGES = ($clog2(LANES) + 1) / 2;

  logic                         clk = 1'b0;
  logic                         reset_n = 1'b0;
  logic                         search_active = 1'b0;
  logic [LANES*SCORE_BITS-1:0]  scores = '0;
  logic                         scores_valid = 1'b0;
  logic                         best_valid;
  logic signed [3:0]            best_dx;
  logic signed [3:0]            best_dy;
  logic signed [SHIFT_BITS-1:0] center_x = '0;
  logic signed [SHIFT_BITS-1:0] center_y = '0;
  logic                         shift_valid;
  logic signed [SHIFT_BITS-1:0] shift_x;
  logic signed [SHIFT_BITS-1:0] shift_y;
  logic signed [SHIFT_BITS-1:0] next_center_x;
  logic signed [SHIFT_BITS-1:0] next_center_y;

  int errors = 0;
  int results = 0;
  int ties = 0;

  argmin dut (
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

  always #4.35 clk = ~clk;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // expected results in issue order, with the cycle each is due
  typedef struct {
    int dx;
    int dy;
    int due;
  } best_t;

  best_t expected [$];
  best_t pending [$];
  int    cycle = 0;

  function automatic best_t model(input logic [LANES*SCORE_BITS-1:0] values);
    best_t best;
    int    best_key;
    int    lowest;
    int    count;
    best_key = 0;
    lowest = 1 << SCORE_BITS;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      int score;
      int dx;
      int dy;
      int key;
      score = values[lane*SCORE_BITS +: SCORE_BITS];
      dy = lane / SPAN - SEARCH_RANGE;
      dx = lane % SPAN - SEARCH_RANGE;
      key = (((dx < 0 ? -dx : dx) + (dy < 0 ? -dy : dy)) * 16 + dy + 8) * 16 + dx + 8;
      if (score < lowest || (score == lowest && key < best_key)) begin
        lowest = score;
        best_key = key;
        best.dx = dx;
        best.dy = dy;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      count += (values[lane*SCORE_BITS +: SCORE_BITS] == SCORE_BITS'(lowest));
    end
    if (count > 1) begin
      ties++;
    end
    return best;
  endfunction

  function automatic logic [LANES*SCORE_BITS-1:0] random_scores(input int kind);
    logic [LANES*SCORE_BITS-1:0] values;
    int                          common;
    common = $urandom_range(0, 1024);
    for (int lane = 0; lane < LANES; lane++) begin
      case (kind)
        0: values[lane*SCORE_BITS +: SCORE_BITS] = SCORE_BITS'(common);
        1: values[lane*SCORE_BITS +: SCORE_BITS] = SCORE_BITS'($urandom_range(0, 3));
        2: values[lane*SCORE_BITS +: SCORE_BITS] = SCORE_BITS'($urandom_range(1000, 1024));
        default: values[lane*SCORE_BITS +: SCORE_BITS] = SCORE_BITS'($urandom_range(0, 1024));
      endcase
    end
    return values;
  endfunction

  // results and latency
  always @(posedge clk) begin
    cycle++;
    if (best_valid) begin
      if (expected.size() == 0) begin
        fail("best_valid with nothing expected");
      end else begin
        best_t want;
        want = expected.pop_front();
        if (cycle != want.due) begin
          fail($sformatf("best_valid in cycle %0d, expected %0d", cycle, want.due));
        end
        if (best_dx != 4'(want.dx) || best_dy != 4'(want.dy)) begin
          fail($sformatf("best (%0d, %0d), expected (%0d, %0d)", best_dx, best_dy, want.dx, want.dy));
        end
        pending.push_back(want);
        results++;
      end
    end
  end

  // shift and clamped center one cycle later, from the center held at best_valid
  always @(posedge clk) begin
    if (shift_valid) begin
      best_t want;
      int    sum_x;
      int    sum_y;
      want = pending.pop_front();
      sum_x = want.dx + int'(center_x);
      sum_y = want.dy + int'(center_y);
      if (shift_x != SHIFT_BITS'(sum_x) || shift_y != SHIFT_BITS'(sum_y)) begin
        fail($sformatf("shift (%0d, %0d), expected (%0d, %0d)", shift_x, shift_y, sum_x, sum_y));
      end
      sum_x = (sum_x > CENTER_LIMIT) ? CENTER_LIMIT : (sum_x < -CENTER_LIMIT) ? -CENTER_LIMIT : sum_x;
      sum_y = (sum_y > CENTER_LIMIT) ? CENTER_LIMIT : (sum_y < -CENTER_LIMIT) ? -CENTER_LIMIT : sum_y;
      if (next_center_x != SHIFT_BITS'(sum_x) || next_center_y != SHIFT_BITS'(sum_y)) begin
        fail($sformatf("next center (%0d, %0d), expected (%0d, %0d)", next_center_x, next_center_y, sum_x,
                       sum_y));
      end
    end
  end

  task automatic issue(input logic [LANES*SCORE_BITS-1:0] values);
    best_t want;
    @(negedge clk);
    scores <= values;
    scores_valid <= 1'b1;
    want = model(values);
    // the scores are taken at the next edge, which ends cycle + 1
    want.due = cycle + 1 + STAGES;
    expected.push_back(want);
    @(negedge clk);
    scores_valid <= 1'b0;
    scores <= random_scores(3);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    reset_n <= 1'b1;
    @(negedge clk);
    search_active <= 1'b1;

    // one tile at a time, with centers anywhere in the clamp range and the clock gated between
    for (int tile = 0; tile < 400; tile++) begin
      center_x <= SHIFT_BITS'($urandom_range(0, 2 * CENTER_LIMIT) - CENTER_LIMIT);
      center_y <= SHIFT_BITS'($urandom_range(0, 2 * CENTER_LIMIT) - CENTER_LIMIT);
      search_active <= 1'b1;
      issue(random_scores(tile % 4));
      repeat (STAGES + 1) @(negedge clk);
      search_active <= 1'b0;
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end

    // scores on every cycle through the whole tree
    search_active <= 1'b1;
    center_x <= '0;
    center_y <= '0;
    for (int tile = 0; tile < 200; tile++) begin
      best_t want;
      logic [LANES*SCORE_BITS-1:0] values;
      values = random_scores(tile % 4);
      scores <= values;
      scores_valid <= 1'b1;
      want = model(values);
      want.due = cycle + 1 + STAGES;
      expected.push_back(want);
      @(negedge clk);
    end
    scores_valid <= 1'b0;
    repeat (STAGES + 4) @(negedge clk);

    if (errors == 0 && results == 600 && expected.size() == 0 && ties > 100) begin
      $display("argmin_tb PASS, %0d results, %0d with ties", results, ties);
    end else begin
      $fatal(1, "argmin_tb FAIL with %0d errors, %0d results", errors, results);
    end
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "argmin_tb FAIL on the watchdog");
  end

endmodule
