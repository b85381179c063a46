// Reference stream receiver.
// Each accepted beat is written into the ring at {line[5:0], beat[3:1]}, in the even or odd banks by beat[0], where the
// line count runs on across frames. The first line of every reference frame is queued for tile_seq, which pops it when
// the paired live frame's first band is due, or once that frame is cut before it. The receiver holds tready low while
// the frame queue is full and, at the start of a line, while that line's ring row is still needed by a band.
module ref_rx
  import elaenia_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       test_mode,

  // reference stream
  input  logic [63:0]                s_ref_tdata,
  input  logic                       s_ref_tvalid,
  input  logic                       s_ref_tlast,
  input  logic                       s_ref_tuser,
  output logic                       s_ref_tready,

  // ring writes
  output logic                       ring_write,
  output logic                       ring_write_odd,
  output logic [8:0]                 ring_write_address,
  output logic [63:0]                ring_write_data,
  output logic [LINE_COUNT_BITS-1:0] ref_lines_written,

  // reference frames
  output logic                       ref_frame_valid,
  output logic [LINE_COUNT_BITS-1:0] ref_frame_base,
  input  logic                       ref_frame_pop,

  // ring residency
  input  logic [LINE_COUNT_BITS-1:0] ring_free_line,

  // events and status
  output logic [1:0]                 ref_line_errors,
  output logic                       ref_frame_queued
);

  localparam int BEAT_BITS = $clog2(REF_BEATS);
  localparam int ROW_BITS = $clog2(RING_LINES);
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  // state
  logic                       started;
  logic                       discarding;
  logic [BEAT_BITS-1:0]       beat;
  logic [LINE_COUNT_BITS-1:0] line;

  // beat classification
  logic accept;
  logic frame_begin;
  logic receiving;

  assign accept = s_ref_tvalid & s_ref_tready;
  assign frame_begin = accept & s_ref_tuser;
  assign receiving = frame_begin | (accept & started & ~discarding);

  // line end and errors
  // A frame start inside a line abandons that line, and the new frame's first line takes its row.
  logic [BEAT_BITS-1:0] beat_now;
  logic                 beat_final;
  logic                 line_end;
  logic                 tlast_error;
  logic                 restart_error;

  assign beat_now = s_ref_tuser ? '0 : beat;
  assign beat_final = &beat_now;
  assign line_end = receiving & (s_ref_tlast | beat_final);
  assign tlast_error = line_end & (s_ref_tlast ^ beat_final);
  assign restart_error = frame_begin & started & ~discarding & (beat != '0);

  // stream state
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      started <= 1'b0;
      discarding <= 1'b0;
    end else if (receiving) begin
      started <= 1'b1;
      discarding <= line_end & ~s_ref_tlast;
    end else if (accept & discarding & s_ref_tlast) begin
      discarding <= 1'b0;
    end
  end

  // position
  logic [BEAT_BITS-1:0] beat_next;

  assign beat_next = receiving ? (line_end ? '0 : beat_now + 1'b1) : beat;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat <= '0;
    end else begin
      beat <= beat_next;
    end
  end

  logic line_clk;

  clock_gate u_line_gate (
    .clk        (clk),
    .enable     (line_end),
    .test_enable(test_mode),
    .gated_clk  (line_clk)
  );

  always_ff @(posedge line_clk or negedge reset_n) begin
    if (!reset_n) begin
      line <= '0;
    end else begin
      line <= line + 1'b1;
    end
  end

  // ring write
  logic ring_write_line_end;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ring_write <= 1'b0;
      ring_write_line_end <= 1'b0;
    end else begin
      ring_write <= receiving;
      ring_write_line_end <= line_end;
    end
  end

  // address and data load on every accepted beat, since ring_write qualifies them
  logic write_clk;

  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(test_mode),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk or negedge reset_n) begin
    if (!reset_n) begin
      ring_write_odd <= 1'b0;
      ring_write_address <= '0;
      ring_write_data <= '0;
    end else begin
      ring_write_odd <= beat_now[0];
      ring_write_address <= {line[ROW_BITS-1:0], beat_now[BEAT_BITS-1:1]};
      ring_write_data <= s_ref_tdata;
    end
  end

  // lines written
  // The count moves in the cycle after the line's last beat is written, so a read that it allows never meets that
  // write. The line counter has already moved on by then and gives the new count.
  logic lines_written_clk;

  clock_gate u_lines_written_gate (
    .clk        (clk),
    .enable     (ring_write_line_end),
    .test_enable(test_mode),
    .gated_clk  (lines_written_clk)
  );

  always_ff @(posedge lines_written_clk or negedge reset_n) begin
    if (!reset_n) begin
      ref_lines_written <= '0;
    end else begin
      ref_lines_written <= line;
    end
  end

  // frame queue
  // Slices on separate gated clocks keep the register's name. Verilator only simulates them more slowly.
  // verilator lint_off MULTIDRIVEN
  logic [LINE_COUNT_BITS-1:0] queue_base [QUEUE_DEPTH];
  // verilator lint_on MULTIDRIVEN
  logic [QUEUE_BITS-1:0]      queue_write_pointer;
  logic [QUEUE_BITS-1:0]      queue_read_pointer;
  logic [QUEUE_BITS:0]        queue_count;
  logic [QUEUE_BITS:0]        queue_count_next;
  logic                       queue_pop;

  assign queue_pop = ref_frame_pop & ref_frame_valid;
  assign queue_count_next = queue_count + {{QUEUE_BITS{1'b0}}, frame_begin} - {{QUEUE_BITS{1'b0}}, queue_pop};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      queue_write_pointer <= queue_write_pointer + {{(QUEUE_BITS-1){1'b0}}, frame_begin};
      queue_read_pointer <= queue_read_pointer + {{(QUEUE_BITS-1){1'b0}}, queue_pop};
      queue_count <= queue_count_next;
    end
  end

  // one bank per queue entry
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : queue_entry
    logic queue_entry_load;
    logic queue_entry_clk;

    assign queue_entry_load = frame_begin & (queue_write_pointer == QUEUE_BITS'(i));

    clock_gate u_queue_entry_gate (
      .clk        (clk),
      .enable     (queue_entry_load),
      .test_enable(test_mode),
      .gated_clk  (queue_entry_clk)
    );

    always_ff @(posedge queue_entry_clk or negedge reset_n) begin
      if (!reset_n) begin
        queue_base[i] <= '0;
      end else begin
        queue_base[i] <= line;
      end
    end
  end

  assign ref_frame_valid = queue_count != '0;
  assign ref_frame_base = queue_base[queue_read_pointer];
  assign ref_frame_queued = ref_frame_valid;

  // ready
  // A line may start once its row is free, (line - ring_free_line) mod 2^16 < 64. The row stays free until the line
  // is complete, since ring_free_line only moves forward, so only the first beat of a line waits.
  logic [LINE_COUNT_BITS-1:0] distance_now;
  logic [LINE_COUNT_BITS-1:0] distance_after;
  logic                       row_free;

  assign distance_now = line - ring_free_line;
  assign distance_after = line + 1'b1 - ring_free_line;
  assign row_free = line_end ? distance_after < LINE_COUNT_BITS'(RING_LINES)
                             : distance_now < LINE_COUNT_BITS'(RING_LINES);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s_ref_tready <= 1'b0;
    end else begin
      s_ref_tready <= (queue_count_next != (QUEUE_BITS+1)'(QUEUE_DEPTH)) & ((beat_next != '0) | row_free);
    end
  end

  // events
  // A tuser inside a line ends the new frame's first line early when the beat also has tlast, so a beat can count two
  // errors.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ref_line_errors <= 2'd0;
    end else begin
      ref_line_errors <= {1'b0, tlast_error} + {1'b0, restart_error};
    end
  end

endmodule
