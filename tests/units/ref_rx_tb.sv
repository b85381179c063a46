// Unit test of ref_rx
`timescale 1ns / 1ps

module ref_rx_tb;
  import elaenia_pkg::*;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        test_mode = 1'b0;
  logic [63:0] s_ref_tdata = '0;
  logic        s_ref_tvalid = 1'b0;
  logic        s_ref_tlast = 1'b0;
  logic        s_ref_tuser = 1'b0;
  logic        s_ref_tready;
  logic        ring_write;
  logic        ring_write_odd;
  logic [8:0]  ring_write_address;
  logic [63:0] ring_write_data;
  logic [15:0] ref_lines_written;
  logic        ref_frame_valid;
  logic [15:0] ref_frame_base;
  logic        ref_frame_pop = 1'b0;
  logic [15:0] ring_free_line = '0;
  logic [1:0]  ref_line_errors;
  logic        ref_frame_queued;

  ref_rx dut (.*);

  always #5 clk = ~clk;

  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // model
  typedef struct {
    logic        odd;
    logic [8:0]  address;
    logic [63:0] data;
    logic        line_end;
    int          line;
  } write_t;

  write_t expected_writes[$];
  int     queue[$];
  logic   model_started = 1'b0;
  logic   model_discarding = 1'b0;
  int     model_beat = 0;
  int     model_line = 0;
  int     model_written = 0;
  int     line_errors_expected = 0;
  int     line_errors_seen = 0;
  int     accepted = 0;
  logic   expected_ready = 1'b0;

  function automatic logic row_free(input int line, input logic [15:0] free_line);
    logic [15:0] distance;
    distance = 16'(line) - free_line;
    return distance < 16'd64;
  endfunction

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      expected_writes.delete();
      queue.delete();
      model_started = 1'b0;
      model_discarding = 1'b0;
      model_beat = 0;
      model_line = 0;
      model_written = 0;
      expected_ready = 1'b0;
    end else begin
      // registered outputs of the cycle that ends here
      check(ref_lines_written == 16'(model_written),
            $sformatf("lines written %0d, expected %0d", ref_lines_written, model_written));
      check(ref_frame_valid == (queue.size() != 0), "ref_frame_valid");
      check(ref_frame_queued == (queue.size() != 0), "ref_frame_queued");
      if (queue.size() != 0) begin
        check(ref_frame_base == 16'(queue[0]), $sformatf("ref_frame_base %0d, expected %0d", ref_frame_base,
                                                         queue[0]));
      end
      check(s_ref_tready == expected_ready, "s_ref_tready");
      line_errors_seen += int'(ref_line_errors);

      // ring writes
      if (ring_write) begin
        if (expected_writes.size() == 0) begin
          check(1'b0, "unexpected ring write");
        end else begin
          write_t expected;
          expected = expected_writes.pop_front();
          check(ring_write_odd == expected.odd && ring_write_address == expected.address &&
                ring_write_data == expected.data,
                $sformatf("ring write %0d %h %h, expected %0d %h %h", ring_write_odd, ring_write_address,
                          ring_write_data, expected.odd, expected.address, expected.data));
          check(ref_lines_written <= 16'(expected.line), "a line is counted before it is written");
          if (expected.line_end) begin
            model_written = expected.line + 1;
          end
        end
      end

      // pop
      if (ref_frame_pop && queue.size() != 0) begin
        void'(queue.pop_front());
      end

      // accepted beat
      if (s_ref_tvalid && s_ref_tready) begin
        logic receiving;
        accepted++;
        if (s_ref_tuser) begin
          if (model_started && !model_discarding && model_beat != 0) begin
            line_errors_expected++;
          end
          model_beat = 0;
          model_started = 1'b1;
          model_discarding = 1'b0;
          check(queue.size() < 4, "frame accepted with the queue full");
          queue.push_back(model_line);
          receiving = 1'b1;
        end else begin
          receiving = model_started && !model_discarding;
        end
        if (receiving) begin
          write_t write;
          logic   final_beat;
          check(row_free(model_line, ring_free_line), $sformatf("line %0d accepted over a used row", model_line));
          final_beat = model_beat == 15;
          write.odd = model_beat[0];
          write.address = {6'(model_line), 3'(model_beat / 2)};
          write.data = s_ref_tdata;
          write.line_end = s_ref_tlast || final_beat;
          write.line = model_line;
          expected_writes.push_back(write);
          if (s_ref_tlast || final_beat) begin
            if (s_ref_tlast != final_beat) begin
              line_errors_expected++;
            end
            model_discarding = !s_ref_tlast;
            model_line++;
            model_beat = 0;
          end else begin
            model_beat++;
          end
        end else if (model_discarding && s_ref_tlast) begin
          model_discarding = 1'b0;
        end
      end

      // ready for the next cycle
      expected_ready = (queue.size() != 4) && (model_beat != 0 || row_free(model_line, ring_free_line));
    end
  end

  // one beat, held until it is accepted
  task automatic drive_beat(input logic last, input logic user, input int idle_max);
    int idle;
    idle = (idle_max > 0) ? $urandom_range(idle_max) : 0;
    repeat (idle) begin
      @(negedge clk);
      s_ref_tvalid = 1'b0;
    end
    @(negedge clk);
    s_ref_tvalid = 1'b1;
    s_ref_tdata = {$urandom, $urandom};
    s_ref_tlast = last;
    s_ref_tuser = user;
    do begin
      @(posedge clk);
    end while (!s_ref_tready);
    @(negedge clk);
    s_ref_tvalid = 1'b0;
    s_ref_tlast = 1'b0;
    s_ref_tuser = 1'b0;
  endtask

  task automatic send_line(input int last_beat, input logic omit_tlast, input int extra_beats, input logic user,
                           input int idle_max);
    for (int beat = 0; beat <= last_beat; beat++) begin
      drive_beat(beat == last_beat && !omit_tlast, user && beat == 0, idle_max);
    end
    for (int beat = 0; beat < extra_beats; beat++) begin
      drive_beat(beat == extra_beats - 1, 1'b0, idle_max);
    end
  endtask

  task automatic pop_frame();
    @(negedge clk);
    ref_frame_pop = 1'b1;
    @(negedge clk);
    ref_frame_pop = 1'b0;
  endtask

  task automatic drain(input string step);
    repeat (4) @(posedge clk);
    check(expected_writes.size() == 0, $sformatf("%s: %0d ring writes missing", step, expected_writes.size()));
    check(line_errors_seen == line_errors_expected, $sformatf("%s: %0d line errors, expected %0d", step,
                                                              line_errors_seen, line_errors_expected));
  endtask

  // ring_free_line follows the writer at a distance, as tile_seq would
  logic follow_writer = 1'b0;
  int   follow_distance = 40;

  always @(negedge clk) begin
    if (follow_writer && 16'(ref_lines_written) - ring_free_line > 16'(follow_distance)) begin
      ring_free_line <= ring_free_line + 1'b1;
    end
  end

  initial begin
    int stalled;

    repeat (3) @(posedge clk);
    check(!s_ref_tready, "tready high in reset");
    @(negedge clk);
    reset_n = 1'b1;

    // beats ahead of the first tuser are discarded
    send_line(15, 1'b0, 0, 1'b0, 1);
    drain("before tuser");

    // a frame of 64 lines fills the ring; line 64 waits for row 0
    send_line(15, 1'b0, 0, 1'b1, 1);
    for (int line = 1; line < 64; line++) begin
      send_line(15, 1'b0, 0, 1'b0, 0);
    end
    drain("ring full");
    check(!s_ref_tready, "tready high with no free row");
    fork
      send_line(15, 1'b0, 0, 1'b0, 0);
      begin
        repeat (20) @(negedge clk);
        check(accepted == 64 * 16 + 16, "line accepted over a used row");
        ring_free_line = 16'd1;
      end
    join
    drain("row freed");

    // line errors: early tlast, missing tlast with discarded beats, a frame start inside a line
    follow_writer = 1'b1;
    send_line(5, 1'b0, 0, 1'b0, 1);
    send_line(15, 1'b1, 3, 1'b0, 1);
    send_line(0, 1'b0, 0, 1'b0, 1);
    send_line(7, 1'b1, 0, 1'b0, 1);
    send_line(15, 1'b0, 0, 1'b1, 1);
    send_line(15, 1'b0, 0, 1'b0, 1);
    drain("line errors");

    // frame queue: the fourth waiting frame holds tready low after its first beat until a pop
    for (int line = 0; line < 4; line++) begin
      send_line(15, 1'b0, 0, line == 0, 0);
    end
    drain("queue of three");
    stalled = accepted;
    fork
      send_line(15, 1'b0, 0, 1'b1, 0);
      begin
        repeat (10) @(negedge clk);
        check(accepted == stalled + 1, "beat accepted with the queue full");
        check(!s_ref_tready, "tready high with four frames queued");
        pop_frame();
      end
    join
    while (ref_frame_valid) begin
      pop_frame();
    end
    drain("queue pop");

    // sustained stream with the free line following, and pops on the way
    follow_distance = 60;
    for (int frame = 0; frame < 3; frame++) begin
      for (int line = 0; line < 70; line++) begin
        send_line(15, 1'b0, 0, line == 0, 0);
        if (line == 10) begin
          pop_frame();
        end
      end
    end
    drain("sustained");

    // core reset inside a line
    send_line(6, 1'b1, 0, 1'b0, 0);
    @(negedge clk);
    reset_n = 1'b0;
    follow_writer = 1'b0;
    ring_free_line = '0;
    #1;
    check(!s_ref_tready && !ref_frame_valid && ref_lines_written == '0, "receiver not reset");
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    send_line(15, 1'b0, 0, 1'b0, 0);
    send_line(15, 1'b0, 0, 1'b1, 0);
    send_line(15, 1'b0, 0, 1'b0, 0);
    drain("core reset");

    if (errors == 0) begin
      $display("ref_rx_tb PASS");
    end else begin
      $fatal(1, "ref_rx_tb FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "ref_rx_tb FAIL on the watchdog");
  end

endmodule
