// Tile shift from the search center and best shift, and the next tile's center clamped to the limit
module tracker
  import elaenia_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         test_mode,
  input  logic                         best_valid,
  input  logic signed [3:0]            best_dx,
  input  logic signed [3:0]            best_dy,
  input  logic signed [SHIFT_BITS-1:0] center_x,
  input  logic signed [SHIFT_BITS-1:0] center_y,
  output logic                         shift_valid,
  output logic signed [SHIFT_BITS-1:0] shift_x,
  output logic signed [SHIFT_BITS-1:0] shift_y,
  output logic signed [SHIFT_BITS-1:0] next_center_x,
  output logic signed [SHIFT_BITS-1:0] next_center_y
);

  localparam logic signed [SHIFT_BITS-1:0] UPPER = SHIFT_BITS'(CENTER_LIMIT);
  localparam logic signed [SHIFT_BITS-1:0] LOWER = SHIFT_BITS'(-CENTER_LIMIT);

  function automatic logic signed [SHIFT_BITS-1:0] clamp(input logic signed [SHIFT_BITS-1:0] value);
    if (value > UPPER) begin
      return UPPER;
    end else if (value < LOWER) begin
      return LOWER;
    end
    return value;
  endfunction

  logic signed [SHIFT_BITS-1:0] sum_x;
  logic signed [SHIFT_BITS-1:0] sum_y;

  assign sum_x = center_x + SHIFT_BITS'(best_dx);
  assign sum_y = center_y + SHIFT_BITS'(best_dy);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= best_valid;
    end
  end

  // The shift and the next center are read only while shift_valid is high, so they load with best_valid.
  logic shift_clk;

  clock_gate u_shift_gate (
    .clk        (clk),
    .enable     (best_valid),
    .test_enable(test_mode),
    .gated_clk  (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge reset_n) begin
    if (!reset_n) begin
      shift_x <= '0;
      shift_y <= '0;
      next_center_x <= '0;
      next_center_y <= '0;
    end else begin
      shift_x <= sum_x;
      shift_y <= sum_y;
      next_center_x <= clamp(sum_x);
      next_center_y <= clamp(sum_y);
    end
  end

endmodule
