// Scan shift through every chain at once
module scan_shift_tb;

  localparam int Chains = 8;
  localparam int HalfPeriodNs = 20;

  logic clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;

  `include "scan_shift_dut.svh"

  always #(HalfPeriodNs * 1ns) clk = ~clk;

  int cycles;
  int marker_base;
  int length[Chains];
  bit inverted[Chains];

  function automatic int marker_start(int chain);
    return marker_base + 3 * chain;
  endfunction

  // Each chain gets 0011 repeating in its own phase, and once a marker of five ones between zeros, which nothing
  // else in the stream contains. The marker starts only after every chain could have been filled with the pattern,
  // so that the flops' random start values cannot pass for it.
  function automatic logic stimulus(int chain, int cycle);
    int offset;
    offset = cycle - marker_start(chain);
    if (offset == 0 || offset == 6) begin
      return 1'b0;
    end
    if (offset >= 1 && offset <= 5) begin
      return 1'b1;
    end
    return 1'((cycle + chain) >> 1);
  endfunction

  // checks
  int mismatches[Chains];
  int first_mismatch[Chains];
  int measured[Chains];
  logic [6:0] recent[Chains];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("marker_base=%d", marker_base)) begin
      $display("SCAN SHIFT ERROR no +cycles or +marker_base");
      $finish;
    end
    for (int chain = 0; chain < Chains; chain++) begin
      int flag;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        length[chain] = -1;
      end
      flag = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), flag));
      inverted[chain] = flag != 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      measured[chain] = -1;
      recent[chain] = '0;
    end

    // shift and sample in the middle of each cycle
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        logic seen;
        seen = scan_out[chain] ^ inverted[chain];
        if (length[chain] > 0 && cycle >= length[chain]) begin
          if (seen !== stimulus(chain, cycle - length[chain])) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
        recent[chain] = {recent[chain][5:0], seen};
        if (measured[chain] < 0 && cycle - 6 >= marker_start(chain) && recent[chain] === 7'b0111110) begin
          measured[chain] = cycle - 6 - marker_start(chain);
        end
        scan_in[chain] = stimulus(chain, cycle);
      end
    end

    for (int chain = 0; chain < Chains; chain++) begin
      $display("SCAN SHIFT chain %0d length %0d measured %0d mismatches %0d first %0d", chain, length[chain],
               measured[chain], mismatches[chain], first_mismatch[chain]);
    end
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
