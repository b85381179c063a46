// Unit test of live_buf
`timescale 1ns / 1ps

module live_buf_tb;
  import elaenia_pkg::*;

  logic                 clk = 1'b0;
  logic                 reset_n = 1'b0;
  logic                 live_write = 1'b0;
  logic                 live_write_bank = 1'b0;
  logic [8:0]           live_write_address = '0;
  logic [63:0]          live_write_data = '0;
  logic                 live_read = 1'b0;
  logic                 live_read_bank = 1'b0;
  logic [8:0]           live_read_address = '0;
  logic                 live_read_half = 1'b0;
  logic [TILE_SIZE-1:0] live_row;

  int errors = 0;
  int checked = 0;

  live_buf dut (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .live_write        (live_write),
    .live_write_bank   (live_write_bank),
    .live_write_address(live_write_address),
    .live_write_data   (live_write_data),
    .live_read         (live_read),
    .live_read_bank    (live_read_bank),
    .live_read_address (live_read_address),
    .live_read_half    (live_read_half),
    .live_row          (live_row)
  );

  always #4.35 clk = ~clk;

  // model of both banks and the expected rows in flight
  logic [63:0] memory [2][512];

  typedef struct {
    bit          check;
    logic [31:0] row;
  } expected_t;

  expected_t pipe [READ_LATENCY];

  always @(posedge clk) begin
    expected_t sample;
    if (pipe[READ_LATENCY-1].check) begin
      checked++;
      if (live_row !== pipe[READ_LATENCY-1].row) begin
        errors++;
        $display("ERROR at %0t: live_row %h, expected %h", $time, live_row, pipe[READ_LATENCY-1].row);
      end
    end
    for (int stage = READ_LATENCY - 1; stage > 0; stage--) begin
      pipe[stage] = pipe[stage-1];
    end
    // a read that meets a write on its bank is lost
    sample.check = reset_n && live_read && !(live_write && live_write_bank == live_read_bank);
    sample.row = memory[live_read_bank][live_read_address][32*live_read_half +: 32];
    pipe[0] = sample;
    if (reset_n && live_write) begin
      memory[live_write_bank][live_write_address] = live_write_data;
    end
  end

  initial begin
    for (int stage = 0; stage < READ_LATENCY; stage++) begin
      pipe[stage].check = 0;
    end
    repeat (4) @(negedge clk);
    reset_n <= 1'b1;

    // fill both banks
    for (int bank = 0; bank < 2; bank++) begin
      for (int address = 0; address < 512; address++) begin
        @(negedge clk);
        live_write <= 1'b1;
        live_write_bank <= 1'(bank);
        live_write_address <= 9'(address);
        live_write_data <= {$urandom, $urandom};
      end
    end

    // reads of one bank while the other fills, then reads and writes on one bank
    for (int cycle = 0; cycle < 6000; cycle++) begin
      @(negedge clk);
      live_write <= ($urandom_range(0, 99) < 40);
      live_write_bank <= (cycle < 3000) ? 1'b1 : 1'($urandom);
      live_write_address <= 9'($urandom);
      live_write_data <= {$urandom, $urandom};
      live_read <= ($urandom_range(0, 99) < 75);
      live_read_bank <= (cycle < 3000) ? 1'b0 : 1'($urandom);
      live_read_address <= 9'($urandom);
      live_read_half <= 1'($urandom);
    end
    @(negedge clk);
    live_write <= 1'b0;
    live_read <= 1'b0;
    repeat (8) @(negedge clk);

    if (errors == 0 && checked > 3000) begin
      $display("live_buf_tb PASS, %0d reads checked", checked);
    end else begin
      $fatal(1, "live_buf_tb FAIL with %0d errors, %0d reads checked", errors, checked);
    end
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "live_buf_tb FAIL on the watchdog");
  end

endmodule
