// Unit test of clk_rst
`timescale 1ns / 1ps

module clk_rst_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic clk_ctl;
  logic ctl_phase;
  logic core_reset_n;
  logic control_reset_n;
  logic csr_reset_n;

  int errors = 0;
  int edges = 0;

  clk_rst dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .test_mode      (test_mode),
    .clk_ctl        (clk_ctl),
    .ctl_phase      (ctl_phase),
    .core_reset_n   (core_reset_n),
    .control_reset_n(control_reset_n),
    .csr_reset_n    (csr_reset_n)
  );

  always #5 clk = ~clk;

  always @(posedge clk) edges++;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // pin changes happen at the falling edge, checks 1 ns after a rising edge
  task automatic after_edges(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // divider: clk_ctl passes exactly the clk pulses that end a cycle with ctl_phase high
  logic phase_before = 1'b0;
  logic checking_divider = 1'b0;
  int   ctl_edges = 0;

  always @(negedge clk) begin
    phase_before <= ctl_phase;
    if (checking_divider) begin
      check(clk_ctl == 1'b0, "clk_ctl high while clk is low");
    end
  end

  always @(posedge clk_ctl) ctl_edges++;

  always @(posedge clk) begin
    #1;
    if (checking_divider && !test_mode) begin
      check(clk_ctl == phase_before, "clk_ctl pulse does not follow ctl_phase");
    end
  end

  initial begin
    int release_edge;
    int count_before;

    // power-up with both resets low
    after_edges(3);
    check(!core_reset_n && !control_reset_n && !csr_reset_n, "resets not asserted after power-up");
    check(!ctl_phase, "ctl_phase high in control reset");
    checking_divider = 1'b1;
    count_before = ctl_edges;
    after_edges(4);
    check(ctl_edges == count_before, "clk_ctl runs in control reset");

    // control release: two edges to the synchronizer, then the divider, then csr
    @(negedge clk);
    ctl_rst_n = 1'b1;
    release_edge = edges;
    after_edges(1);
    check(!control_reset_n, "control reset released after one edge");
    after_edges(1);
    check(control_reset_n, "control reset not released after two edges");
    check(!csr_reset_n, "csr released with the divider");
    check(!ctl_phase, "ctl_phase high in the first cycle after release");
    after_edges(1);
    check(ctl_phase, "divider enable did not start");
    check(!csr_reset_n, "csr released before any clk_ctl edge");
    after_edges(1);
    check(ctl_edges == count_before + 1, "first clk_ctl edge not at the fourth clk edge");
    check(csr_reset_n, "csr not released at the first clk_ctl edge");
    check(edges == release_edge + 4, "release sequence took the wrong number of edges");

    // free running divider, core still in reset
    count_before = ctl_edges;
    after_edges(20);
    check(ctl_edges == count_before + 10, "clk_ctl is not clk divided by two");
    check(!core_reset_n, "core released by the control reset");

    // core release alone, at the minimum length seen from the pin
    @(negedge clk);
    rst_n = 1'b1;
    after_edges(1);
    check(!core_reset_n, "core reset released after one edge");
    after_edges(1);
    check(core_reset_n, "core reset not released after two edges");

    // core reset alone keeps the divider running
    @(negedge clk);
    rst_n = 1'b0;
    after_edges(1);
    check(core_reset_n, "core reset asserted before the synchronizer");
    after_edges(1);
    check(!core_reset_n, "core reset not asserted after two edges");
    count_before = ctl_edges;
    after_edges(2);
    @(negedge clk);
    rst_n = 1'b1;
    after_edges(2);
    check(core_reset_n, "core reset of four cycles not released");
    check(ctl_edges == count_before + 1 || ctl_edges == count_before + 2, "clk_ctl stopped by the core reset");
    check(control_reset_n && csr_reset_n, "control domain touched by the core reset");

    // control reset of four cycles in mid-operation
    @(negedge clk);
    ctl_rst_n = 1'b0;
    after_edges(1);
    check(control_reset_n && csr_reset_n, "control reset asserted before the synchronizer");
    after_edges(1);
    check(!control_reset_n && !csr_reset_n, "control reset not asserted after two edges");
    check(!ctl_phase, "ctl_phase high in control reset");
    count_before = ctl_edges;
    @(negedge clk);
    @(negedge clk);
    ctl_rst_n = 1'b1;
    after_edges(2);
    check(control_reset_n, "control reset not released");
    check(ctl_edges == count_before, "clk_ctl pulsed during the control reset");
    check(core_reset_n, "core touched by the control reset");
    after_edges(2);
    check(csr_reset_n, "csr not released after the control reset");

    // test mode: gate open, resets straight from the pins
    checking_divider = 1'b0;
    @(negedge clk);
    test_mode = 1'b1;
    #1;
    check(ctl_phase, "ctl_phase low in test mode");
    count_before = ctl_edges;
    after_edges(6);
    check(ctl_edges == count_before + 6, "clk_ctl differs from clk in test mode");
    @(negedge clk);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    #1;
    check(!core_reset_n && !control_reset_n && !csr_reset_n, "resets not bypassed in test mode");
    @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    #1;
    check(core_reset_n && control_reset_n && csr_reset_n, "release not bypassed in test mode");

    if (errors == 0) begin
      $display("clk_rst_tb PASS");
    end else begin
      $fatal(1, "clk_rst_tb FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "clk_rst_tb FAIL on the watchdog");
  end

endmodule
