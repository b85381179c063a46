// Unit test of ref_ring
`timescale 1ns / 1ps

module ref_ring_tb;
  import elaenia_pkg::*;

  logic                   clk = 1'b0;
  logic                   reset_n = 1'b0;
  logic                   ring_write = 1'b0;
  logic                   ring_write_odd = 1'b0;
  logic [8:0]             ring_write_address = '0;
  logic [63:0]            ring_write_data = '0;
  logic                   ring_read_valid = 1'b0;
  logic                   ring_read = 1'b0;
  logic [5:0]             ring_read_line = '0;
  logic [10:0]            ring_read_column = '0;
  logic [WINDOW_BITS-1:0] window_data;
  logic [WINDOW_BITS-1:0] window_known;

  int errors = 0;
  int checked = 0;
  int unknown_seen = 0;

  ref_ring dut (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .ring_write        (ring_write),
    .ring_write_odd    (ring_write_odd),
    .ring_write_address(ring_write_address),
    .ring_write_data   (ring_write_data),
    .ring_read_valid   (ring_read_valid),
    .ring_read         (ring_read),
    .ring_read_line    (ring_read_line),
    .ring_read_column  (ring_read_column),
    .window_data       (window_data),
    .window_known      (window_known)
  );

  always #4.35 clk = ~clk;

  // model of the 64 rows and the windows in flight
  logic [LINE_PIXELS-1:0] rows [64];

  typedef struct {
    logic [WINDOW_BITS-1:0] data;
    logic [WINDOW_BITS-1:0] known;
  } window_t;

  window_t pipe [READ_LATENCY];

  always @(posedge clk) begin
    window_t sample;
    if (reset_n) begin
      checked++;
      if (window_data !== pipe[READ_LATENCY-1].data || window_known !== pipe[READ_LATENCY-1].known) begin
        errors++;
        $display("ERROR at %0t: window %h known %h, expected %h known %h", $time, window_data, window_known,
                 pipe[READ_LATENCY-1].data, pipe[READ_LATENCY-1].known);
      end
      if (window_known != '1 && window_known != '0) begin
        unknown_seen++;
      end
    end
    for (int stage = READ_LATENCY - 1; stage > 0; stage--) begin
      pipe[stage] = pipe[stage-1];
    end
    for (int i = 0; i < WINDOW_BITS; i++) begin
      int column;
      column = $signed(ring_read_column) + i;
      sample.known[i] = ring_read_valid && ring_read && column >= 0 && column < LINE_PIXELS;
      sample.data[i] = sample.known[i] ? rows[ring_read_line][column] : 1'b0;
    end
    pipe[0] = sample;
    if (reset_n && ring_write) begin
      int beat;
      beat = {ring_write_address[2:0], ring_write_odd};
      rows[ring_write_address[8:3]][64*beat +: 64] = ring_write_data;
    end
  end

  task automatic write_line(input int line);
    for (int beat = 0; beat < REF_BEATS; beat++) begin
      @(negedge clk);
      ring_write <= 1'b1;
      ring_write_odd <= 1'(beat);
      ring_write_address <= {6'(line), 3'(beat / 2)};
      ring_write_data <= {$urandom, $urandom};
    end
    @(negedge clk);
    ring_write <= 1'b0;
  endtask

  // a window start near the ends of the line half of the time
  function automatic logic [10:0] random_column();
    if ($urandom_range(0, 1) == 0) begin
      return 11'($urandom_range(0, 1010)) - 11'd10;
    end else if ($urandom_range(0, 1) == 0) begin
      return 11'($urandom_range(0, 20)) - 11'd10;
    end
    return 11'($urandom_range(950, 1000));
  endfunction

  initial begin
    for (int stage = 0; stage < READ_LATENCY; stage++) begin
      pipe[stage].data = '0;
      pipe[stage].known = '0;
    end
    repeat (4) @(negedge clk);
    reset_n <= 1'b1;

    for (int line = 0; line < 64; line++) begin
      write_line(line);
    end

    // reads of one half of the ring while the other half is rewritten
    fork
      begin
        for (int pass = 0; pass < 4; pass++) begin
          for (int line = 0; line < 32; line++) begin
            write_line(32 * ((pass + 1) % 2) + line);
          end
        end
      end
      begin
        for (int cycle = 0; cycle < 4 * 32 * (REF_BEATS + 1); cycle++) begin
          @(negedge clk);
          ring_read_valid <= ($urandom_range(0, 99) < 80);
          ring_read <= ($urandom_range(0, 99) < 85);
          ring_read_line <= {1'((cycle / (32 * (REF_BEATS + 1))) % 2), 5'($urandom)};
          ring_read_column <= random_column();
        end
        @(negedge clk);
        ring_read_valid <= 1'b0;
        ring_read <= 1'b0;
      end
    join
    repeat (8) @(negedge clk);

    if (errors == 0 && checked > 2000 && unknown_seen > 100) begin
      $display("ref_ring_tb PASS, %0d windows checked", checked);
    end else begin
      $fatal(1, "ref_ring_tb FAIL with %0d errors, %0d windows checked", errors, checked);
    end
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "ref_ring_tb FAIL on the watchdog");
  end

endmodule
