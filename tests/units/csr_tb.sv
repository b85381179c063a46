// Unit test of csr, clocked and reset through clk_rst
`timescale 1ns / 1ps

module csr_tb;
  import elaenia_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          ctl_rst_n = 1'b0;
  logic          test_mode = 1'b0;
  logic          clk_ctl;
  logic          ctl_phase;
  logic          core_reset_n;
  logic          control_reset_n;
  logic          csr_reset_n;

  logic          s_csr_awvalid = 1'b0;
  logic          s_csr_awready;
  logic [7:0]    s_csr_awaddr = '0;
  logic          s_csr_wvalid = 1'b0;
  logic          s_csr_wready;
  logic [31:0]   s_csr_wdata = '0;
  logic [3:0]    s_csr_wstrb = '0;
  logic          s_csr_bvalid;
  logic          s_csr_bready = 1'b0;
  logic [1:0]    s_csr_bresp;
  logic          s_csr_arvalid = 1'b0;
  logic          s_csr_arready;
  logic [7:0]    s_csr_araddr = '0;
  logic          s_csr_rvalid;
  logic          s_csr_rready = 1'b0;
  logic [31:0]   s_csr_rdata;
  logic [1:0]    s_csr_rresp;
  frame_config_t frame_config;

  logic          frame_event = 1'b0;
  logic [1:0]    pixel_line_errors = 2'd0;
  logic [1:0]    ref_line_errors = 2'd0;
  logic          record_sent = 1'b0;
  logic          record_dropped = 1'b0;
  logic          tile_overflow_event = 1'b0;
  logic          tile_skipped_event = 1'b0;
  logic          band_done = 1'b0;
  logic          frame_active = 1'b0;
  logic          band_active = 1'b0;
  logic          status_waiting = 1'b0;
  logic          ref_frame_queued = 1'b0;
  logic          output_held_cycle = 1'b0;

  clk_rst u_clk_rst (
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

  csr dut (.*);

  always #5 clk = ~clk;

  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // The master drives 1 ns after a clk_ctl edge and reads what it sees then, which holds until the next edge.
  task automatic ctl_cycle();
    @(posedge clk_ctl);
    #1;
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response, input int address_delay = 0, input int data_delay = 0,
                           input int response_delay = 0);
    fork
      begin
        repeat (address_delay) ctl_cycle();
        s_csr_awvalid = 1'b1;
        s_csr_awaddr = address;
        forever begin
          logic ready;
          ready = s_csr_awready;
          ctl_cycle();
          if (ready) break;
        end
        s_csr_awvalid = 1'b0;
        s_csr_awaddr = 8'($urandom);
      end
      begin
        repeat (data_delay) ctl_cycle();
        s_csr_wvalid = 1'b1;
        s_csr_wdata = data;
        s_csr_wstrb = strobes;
        forever begin
          logic ready;
          ready = s_csr_wready;
          ctl_cycle();
          if (ready) break;
        end
        s_csr_wvalid = 1'b0;
        s_csr_wdata = $urandom;
      end
    join
    repeat (response_delay) ctl_cycle();
    s_csr_bready = 1'b1;
    forever begin
      logic valid;
      valid = s_csr_bvalid;
      response = s_csr_bresp;
      ctl_cycle();
      if (valid) break;
    end
    s_csr_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          input int data_delay = 0);
    s_csr_arvalid = 1'b1;
    s_csr_araddr = address;
    forever begin
      logic ready;
      ready = s_csr_arready;
      ctl_cycle();
      if (ready) break;
    end
    s_csr_arvalid = 1'b0;
    s_csr_araddr = 8'($urandom);
    repeat (data_delay) ctl_cycle();
    s_csr_rready = 1'b1;
    forever begin
      logic valid;
      valid = s_csr_rvalid;
      data = s_csr_rdata;
      response = s_csr_rresp;
      ctl_cycle();
      if (valid) break;
    end
    s_csr_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input logic [1:0] response);
    logic [31:0] data;
    logic [1:0]  actual;
    axi_read(address, data, actual);
    check(data == value && actual == response, $sformatf("read %h gave %h/%0d, expected %h/%0d", address, data,
                                                         actual, value, response));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                              input logic [1:0] response);
    logic [1:0] actual;
    axi_write(address, data, strobes, actual, $urandom_range(2), $urandom_range(2), $urandom_range(1));
    check(actual == response, $sformatf("write %h gave %0d, expected %0d", address, actual, response));
  endtask

  // handshake rules, checked 2 ns after every clk_ctl edge
  logic previous_awvalid = 1'b0;
  logic previous_wvalid = 1'b0;
  logic previous_write_ready = 1'b0;
  logic previous_bvalid = 1'b0;

  always @(posedge clk_ctl) begin
    #2;
    if (csr_reset_n) begin
      check(s_csr_awready == s_csr_wready, "awready and wready apart");
      check(s_csr_awready == (previous_awvalid && previous_wvalid && !previous_write_ready && !previous_bvalid),
            "awready not in the cycle after both valids");
      check(!(s_csr_arready && s_csr_rvalid), "read accepted while read data waits");
    end
    previous_awvalid = s_csr_awvalid;
    previous_wvalid = s_csr_wvalid;
    previous_write_ready = s_csr_awready;
    previous_bvalid = s_csr_bvalid;
  end

  // nothing moves on the port in control reset
  always @(posedge clk) begin
    #1;
    if (!csr_reset_n) begin
      check(!s_csr_awready && !s_csr_wready && !s_csr_arready && !s_csr_bvalid && !s_csr_rvalid,
            "AXI4-Lite handshake signal high in reset");
    end
  end

  // events on clk, one line error of a stream for bits 2 and 1
  task automatic pulse_events(input int cycles, input logic [7:0] which);
    repeat (cycles) begin
      @(negedge clk);
      {band_done, tile_skipped_event, tile_overflow_event, record_dropped, record_sent} = which[7:3];
      ref_line_errors = {1'b0, which[2]};
      pixel_line_errors = {1'b0, which[1]};
      frame_event = which[0];
    end
    @(negedge clk);
    {band_done, tile_skipped_event, tile_overflow_event, record_dropped, record_sent, frame_event} = '0;
    ref_line_errors = 2'd0;
    pixel_line_errors = 2'd0;
  endtask

  // line errors of one cycle, up to two a stream
  task automatic pulse_line_errors(input logic [1:0] pixel, input logic [1:0] reference);
    @(negedge clk);
    pixel_line_errors = pixel;
    ref_line_errors = reference;
    @(negedge clk);
    pixel_line_errors = 2'd0;
    ref_line_errors = 2'd0;
  endtask

  task automatic check_defaults(input string step);
    expect_read(REG_ID, ID_VALUE, OKAY);
    expect_read(REG_CONTROL, 32'd0, OKAY);
    expect_read(REG_PIXEL_THRESHOLD, 32'd128, OKAY);
    expect_read(REG_BANDS, 32'd32, OKAY);
    expect_read(REG_AREA_EXTRA, 32'd4, OKAY);
    expect_read(REG_AREA_MISSING, 32'd4, OKAY);
    check(frame_config == {2'b00, 1'b0, 8'd128, 6'd32, 11'd4, 11'd4}, $sformatf("%s: frame_config", step));
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    int          count;

    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (6) ctl_cycle();

    // reset values
    check_defaults("reset");
    expect_read(REG_STATUS, 32'd0, OKAY);
    for (int i = 0; i < 7; i++) begin
      expect_read(REG_FRAMES + 8'(4 * i), 32'd0, OKAY);
    end

    // writes, strobes and reserved bits
    expect_write(REG_CONTROL, 32'hFFFF_FFFD, 4'hF, OKAY);
    expect_read(REG_CONTROL, 32'hD, OKAY);
    expect_write(REG_PIXEL_THRESHOLD, 32'hFFFF_FF37, 4'hF, OKAY);
    expect_read(REG_PIXEL_THRESHOLD, 32'h37, OKAY);
    expect_write(REG_PIXEL_THRESHOLD, 32'h0000_0055, 4'hE, OKAY);
    expect_read(REG_PIXEL_THRESHOLD, 32'h37, OKAY);
    expect_write(REG_BANDS, 32'h0000_00C5, 4'h1, OKAY);
    expect_read(REG_BANDS, 32'h05, OKAY);
    expect_write(REG_BANDS, 32'h0000_0040, 4'h1, OKAY);
    expect_read(REG_BANDS, 32'h01, OKAY);
    expect_write(REG_AREA_EXTRA, 32'hFFFF_FFFF, 4'h2, OKAY);
    expect_read(REG_AREA_EXTRA, 32'h704, OKAY);
    expect_write(REG_AREA_EXTRA, 32'h0000_0123, 4'h1, OKAY);
    expect_read(REG_AREA_EXTRA, 32'h723, OKAY);
    expect_write(REG_AREA_MISSING, 32'h0000_0456, 4'h3, OKAY);
    expect_read(REG_AREA_MISSING, 32'h456, OKAY);
    check(frame_config == {2'b11, 1'b1, 8'h37, 6'd1, 11'h723, 11'h456}, "frame_config after writes");

    // errors
    expect_write(REG_ID, 32'h0, 4'hF, SLVERR);
    expect_write(REG_STATUS, 32'hF, 4'hF, SLVERR);
    expect_write(REG_LINE_ERRORS, 32'h5, 4'hF, SLVERR);
    expect_write(8'h1C, 32'h5, 4'hF, DECERR);
    expect_write(8'h3C, 32'h5, 4'hF, DECERR);
    expect_write(8'hFC, 32'h5, 4'hF, DECERR);
    expect_read(REG_ID, ID_VALUE, OKAY);
    expect_read(8'h1C, 32'h0, DECERR);
    expect_read(8'h40, 32'h0, DECERR);
    expect_read(REG_PIXEL_THRESHOLD + 8'd3, 32'h37, OKAY);

    // a new write waits for the response to be taken
    axi_write(REG_PIXEL_THRESHOLD, 32'h11, 4'h1, response, 0, 3, 4);
    check(response == OKAY, "delayed response");
    expect_read(REG_PIXEL_THRESHOLD, 32'h11, OKAY);

    // a write presented while a response waits is taken only after bready
    s_csr_awvalid = 1'b1;
    s_csr_wvalid = 1'b1;
    s_csr_awaddr = REG_AREA_MISSING;
    s_csr_wdata = 32'h11;
    s_csr_wstrb = 4'h1;
    ctl_cycle();
    check(s_csr_awready, "first write not taken");
    ctl_cycle();
    s_csr_wdata = 32'h22;
    repeat (4) begin
      ctl_cycle();
      check(!s_csr_awready && !s_csr_wready && s_csr_bvalid, "second write taken while the response waits");
    end
    s_csr_bready = 1'b1;
    ctl_cycle();
    s_csr_bready = 1'b0;
    ctl_cycle();
    check(s_csr_awready, "second write not taken after the response");
    ctl_cycle();
    s_csr_awvalid = 1'b0;
    s_csr_wvalid = 1'b0;
    s_csr_bready = 1'b1;
    ctl_cycle();
    s_csr_bready = 1'b0;
    expect_read(REG_AREA_MISSING, 32'h422, OKAY);

    // read data held while rready is low
    axi_read(REG_BANDS, data, response, 5);
    check(data == 32'h1 && response == OKAY, "held read data");

    // read and write of one register in the same clk_ctl cycle: the read returns the old value
    fork
      axi_write(REG_PIXEL_THRESHOLD, 32'h99, 4'h1, response);
      begin
        ctl_cycle();
        axi_read(REG_PIXEL_THRESHOLD, data, response);
      end
    join
    check(data == 32'h11, $sformatf("read beside a write returned %h", data));
    expect_read(REG_PIXEL_THRESHOLD, 32'h99, OKAY);

    // status bits
    {ref_frame_queued, status_waiting, band_active, frame_active} = 4'b1010;
    expect_read(REG_STATUS, 32'hA, OKAY);
    {ref_frame_queued, status_waiting, band_active, frame_active} = 4'b0101;
    expect_read(REG_STATUS, 32'h5, OKAY);

    // every counter counts events on consecutive clk cycles, line errors of both streams add
    for (int i = 0; i < 8; i++) begin
      pulse_events(3 + i, 8'(1 << i));
    end
    pulse_events(4, 8'b0000_0110);
    expect_read(REG_FRAMES, 32'd3, OKAY);
    expect_read(REG_LINE_ERRORS, 32'd4 + 32'd5 + 32'd8, OKAY);
    expect_read(REG_RECORDS_SENT, 32'd6, OKAY);
    expect_read(REG_RECORDS_DROPPED, 32'd7, OKAY);
    expect_read(REG_TILES_OVERFLOW, 32'd8, OKAY);
    expect_read(REG_TILES_SKIPPED, 32'd9, OKAY);
    expect_read(REG_BANDS_DONE, 32'd10, OKAY);

    // a read sees the counter as it was at the clk_ctl edge
    fork
      pulse_events(40, 8'h01);
      begin
        repeat (5) ctl_cycle();
        axi_read(REG_FRAMES, data, response);
      end
    join
    check(data > 32'd3 && data < 32'd43, "counter read in motion");
    expect_read(REG_FRAMES, 32'd43, OKAY);

    // clear: both clk edges of the next clk_ctl cycle clear, and events there are lost
    fork
      pulse_events(60, 8'hFF);
      begin
        repeat (4) ctl_cycle();
        axi_write(REG_CONTROL, 32'h3, 4'h1, response);
      end
    join
    expect_read(REG_CONTROL, 32'h1, OKAY);
    axi_read(REG_FRAMES, data, response);
    count = int'(data);
    check(count > 0 && count < 60, "clear did not act");
    expect_read(REG_RECORDS_SENT, data, OKAY);
    expect_read(REG_LINE_ERRORS, 2 * data, OKAY);

    // exact clear timing against the clk edges
    fork
      pulse_events(60, 8'h01);
      begin
        logic [31:0] count_before;
        repeat (3) ctl_cycle();
        s_csr_awvalid = 1'b1;
        s_csr_wvalid = 1'b1;
        s_csr_awaddr = REG_CONTROL;
        s_csr_wdata = 32'h3;
        s_csr_wstrb = 4'h1;
        ctl_cycle();
        check(s_csr_awready, "write not taken");
        @(posedge clk_ctl);
        #1;
        s_csr_awvalid = 1'b0;
        s_csr_wvalid = 1'b0;
        count_before = dut.counter[0];
        @(posedge clk);
        #1;
        check(dut.counter[0] == '0, "counter not cleared at the first clk edge");
        @(posedge clk);
        #1;
        check(dut.counter[0] == '0, "counter not cleared at the second clk edge");
        @(posedge clk);
        #1;
        check(dut.counter[0] == 32'd1, "counting did not resume after the clear");
        check(count_before != '0, "counter was empty before the clear");
        s_csr_bready = 1'b1;
        ctl_cycle();
        s_csr_bready = 1'b0;
      end
    join

    // steps of three and four line errors, with the carry into the upper half
    @(negedge clk);
    dut.counter[6] = 32'h0000_FFFE;
    pulse_line_errors(2'd2, 2'd2);
    check(dut.counter[6] == 32'h0001_0002, "four line errors over the carry");
    dut.counter[6] = 32'h0000_FFFC;
    pulse_line_errors(2'd1, 2'd2);
    check(dut.counter[6] == 32'h0000_FFFF, "three line errors below the carry");

    // saturation
    @(negedge clk);
    dut.counter[6] = 32'hFFFF_FFFD;
    pulse_events(1, 8'b0000_0110);
    check(dut.counter[6] == 32'hFFFF_FFFF, "saturation from two events");
    dut.counter[6] = 32'hFFFF_FFFD;
    pulse_line_errors(2'd2, 2'd2);
    check(dut.counter[6] == 32'hFFFF_FFFF, "saturation from four events");
    pulse_events(3, 8'b0000_0100);
    expect_read(REG_LINE_ERRORS, 32'hFFFF_FFFF, OKAY);

    // control reset alone: registers to defaults, counters kept, an access in the first cycle after release
    pulse_events(2, 8'b0100_0000);
    expect_read(REG_TILES_SKIPPED, 32'd2, OKAY);
    ctl_cycle();
    s_csr_arvalid = 1'b1;
    s_csr_araddr = REG_TILES_SKIPPED;
    @(negedge clk);
    ctl_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    ctl_rst_n = 1'b1;
    @(posedge csr_reset_n);
    #1;
    check(!s_csr_arready, "arready high at the release edge");
    ctl_cycle();
    check(s_csr_arready, "arready not high in the first clk_ctl cycle after release");
    ctl_cycle();
    s_csr_arvalid = 1'b0;
    check(s_csr_rvalid && s_csr_rdata == 32'd2, "read after the control reset");
    s_csr_rready = 1'b1;
    ctl_cycle();
    s_csr_rready = 1'b0;
    check_defaults("control reset");

    // core reset alone: counters cleared, registers kept
    expect_write(REG_BANDS, 32'd7, 4'h1, OKAY);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) ctl_cycle();
    expect_read(REG_BANDS, 32'd7, OKAY);
    expect_read(REG_TILES_SKIPPED, 32'd0, OKAY);
    expect_read(REG_LINE_ERRORS, 32'd0, OKAY);

    if (errors == 0) begin
      $display("csr_tb PASS");
    end else begin
      $fatal(1, "csr_tb FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "csr_tb FAIL on the watchdog");
  end

endmodule
