// The search array scores every shift of a tile's reference window against its live rows. A window
// register keeps the last 2R + 1 reference rows of the search pass, and lane (dx, dy) counts the pixels
// where the live row differs from window row dy + R, read from column R + dx on. The count is registered
// and then added to the lane's accumulator, which is cleared at the tile's first read and is the score
// after its last.
module search_array
  import elaenia_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        test_mode,
  input  logic                        search_active,
  input  logic                        search_window_valid,
  input  logic                        search_live_valid,
  input  logic                        search_first,
  input  logic                        search_last,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [WINDOW_BITS-1:0]      window_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [TILE_SIZE-1:0]        live_row,
  output logic [LANES*SCORE_BITS-1:0] scores,
  output logic                        scores_valid
);

  localparam int SPAN = 2 * SEARCH_RANGE + 1;
  localparam int SEARCH_COLUMNS = TILE_SIZE + 2 * SEARCH_RANGE;
  localparam int COUNT_BITS = $clog2(TILE_SIZE + 1);

  // balanced adder tree over the 32 pixels of a row
  function automatic logic [COUNT_BITS-1:0] popcount(input logic [TILE_SIZE-1:0] bits);
    logic [1:0] pairs [16];
    logic [2:0] quads [8];
    logic [3:0] octets [4];
    logic [4:0] halves [2];
    for (int i = 0; i < 16; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = {1'b0, octets[2*i]} + {1'b0, octets[2*i+1]};
    end
    return {1'b0, halves[0]} + {1'b0, halves[1]};
  endfunction

  // unit gate, now for the stage control alone
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (search_active),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  // window and live row
  logic [SEARCH_COLUMNS-1:0] window [SPAN];
  logic [TILE_SIZE-1:0]      live;
  logic                      live_valid_1;
  logic                      first_1;
  logic                      last_1;
  logic                      window_enable;
  logic                      window_clk;
  logic                      live_enable;
  logic                      live_clk;

  assign window_enable = search_active & search_window_valid;
  assign live_enable = search_active & search_live_valid;

  clock_gate u_window_gate (
    .clk        (clk),
    .enable     (window_enable),
    .test_enable(test_mode),
    .gated_clk  (window_clk)
  );

  clock_gate u_live_gate (
    .clk        (clk),
    .enable     (live_enable),
    .test_enable(test_mode),
    .gated_clk  (live_clk)
  );

  always_ff @(posedge window_clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int row = 0; row < SPAN; row++) begin
        window[row] <= '0;
      end
    end else begin
      for (int row = 0; row < SPAN - 1; row++) begin
        window[row] <= window[row+1];
      end
      window[SPAN-1] <= window_data[SEARCH_COLUMNS-1:0];
    end
  end

  always_ff @(posedge live_clk or negedge reset_n) begin
    if (!reset_n) begin
      live <= '0;
    end else begin
      live <= live_row;
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      live_valid_1 <= 1'b0;
      first_1 <= 1'b0;
      last_1 <= 1'b0;
    end else begin
      live_valid_1 <= search_live_valid;
      first_1 <= search_first;
      last_1 <= search_last;
    end
  end

  // control for the accumulate stage
  // The first read of a tile is never a live row, so the clear can act one stage early.
  logic live_valid_2;
  logic last_2;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      live_valid_2 <= 1'b0;
      last_2 <= 1'b0;
      scores_valid <= 1'b0;
    end else begin
      live_valid_2 <= live_valid_1;
      last_2 <= last_1;
      scores_valid <= last_2;
    end
  end

  // count and accumulator gates
  // A count is loaded only in the cycle after a live row arrives, and an accumulator only when that count is due
  // or at a tile's first read, so the accumulator adds its count unmasked.
  logic difference_enable;
  logic difference_clk;
  logic total_enable;
  logic total_clk;

  assign difference_enable = search_active & live_valid_1;
  assign total_enable = search_active & (live_valid_2 | first_1);

  clock_gate u_difference_gate (
    .clk        (clk),
    .enable     (difference_enable),
    .test_enable(test_mode),
    .gated_clk  (difference_clk)
  );

  clock_gate u_total_gate (
    .clk        (clk),
    .enable     (total_enable),
    .test_enable(test_mode),
    .gated_clk  (total_clk)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int DY = lane / SPAN;
    localparam int DX = lane % SPAN;

    logic [COUNT_BITS-1:0] difference;
    logic [SCORE_BITS-1:0] total;

    always_ff @(posedge difference_clk or negedge reset_n) begin
      if (!reset_n) begin
        difference <= '0;
      end else begin
        difference <= popcount(live ^ window[DY][DX +: TILE_SIZE]);
      end
    end

    always_ff @(posedge total_clk or negedge reset_n) begin
      if (!reset_n) begin
        total <= '0;
      end else if (first_1) begin
        total <= '0;
      end else begin
        total <= total + SCORE_BITS'(difference);
      end
    end

    assign scores[lane*SCORE_BITS +: SCORE_BITS] = total;
  end

endmodule
