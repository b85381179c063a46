`timescale 1ns/1ps
// Four-state reset of the synthesized netlist: every control output, and any named register, known once the resets
// have acted
module reset_xcheck_tb;

  localparam real PeriodNs = 9.091;
  localparam int MinimumReset = 4;
  localparam int ResetCycles = MinimumReset + 2;
  localparam int RunCycles = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;

  `include "reset_xcheck_dut.svh"

  always #(PeriodNs / 2) clk = ~clk;

  int first_unknown[Outputs];

  // Both resets start low with clk running, and are released together in the middle of a cycle.
  initial begin
    for (int index = 0; index < Outputs; index++) begin
      first_unknown[index] = -1;
    end

    for (int cycle = 0; cycle < ResetCycles + RunCycles; cycle++) begin
      @(negedge clk);
      if (cycle == ResetCycles - 1) begin
        rst_n = 1'b1;
        ctl_rst_n = 1'b1;
      end
      if (cycle >= MinimumReset) begin
        for (int index = 0; index < Outputs; index++) begin
          logic level;
          level = control[Outputs - 1 - index];
          if (level !== 1'b0 && level !== 1'b1 && first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
            $display("RESET X %s is %b in cycle %0d", names[index], level, cycle);
          end
        end
      end
    end

    $display("RESET X DONE %0d outputs, resets released in cycle %0d, checked in cycles %0d to %0d", Outputs,
             ResetCycles - 1, MinimumReset, ResetCycles + RunCycles - 1);
    $finish;
  end

endmodule
