// Access counter for one SRAM port, bound into the design for the power analysis only (never synthesized). It
// counts clk cycles in which the port is enabled, and those in which the function needs the access, as the owning
// unit's analysis defines it.
module sram_activity #(
  parameter string NAME = "sram"
) (
  input logic clk,
  input logic access,
  input logic needed
);
  longint cycles = 0;
  longint accesses = 0;
  longint needs = 0;

  always @(posedge clk) begin
    cycles++;
    if (access === 1'b1) accesses++;
    if (needed === 1'b1) needs++;
  end

  final $display("SRAM %s cycles=%0d accesses=%0d needed=%0d", NAME, cycles, accesses, needs);
endmodule
