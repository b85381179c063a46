// Activity counter for one register bank, bound into the design for the power analysis only (never synthesized).
// On every rising edge of the free-running clk it counts the cycle, whether the bank's planned enable is true, and
// whether the bank's value differs from the previous edge. A bank on clk_ctl passes its own clock as sample_clk
// and sets HALF: it is sampled on that clock's edges, and its shares are still reported per clk cycle.
module bank_activity #(
  parameter string NAME  = "bank",
  parameter int    FLOPS = 1,
  parameter int    WIDTH = 1,
  parameter bit    HALF  = 1'b0
) (
  input logic             clk,
  input logic             sample_clk,
  input logic             enable,
  input logic [WIDTH-1:0] value
);
  longint cycles = 0;
  longint samples = 0;
  longint enabled = 0;
  longint changed = 0;
  logic [WIDTH-1:0] last;
  logic first = 1'b1;

  always @(posedge clk) cycles++;

  always @(posedge sample_clk) begin
    samples++;
    if (enable === 1'b1) enabled++;
    if (!first && value !== last) changed++;
    last <= value;
    first <= 1'b0;
  end

  final $display("BANK %s flops=%0d half=%0d cycles=%0d samples=%0d enabled=%0d changed=%0d",
                 NAME, FLOPS, HALF, cycles, samples, enabled, changed);
endmodule
