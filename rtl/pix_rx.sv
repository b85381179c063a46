// Live pixel receiver.
// Beats of the camera stream are registered at the port, binarized against the frame's threshold and packed eight at
// a time into 64-pixel words, which are written into the live bank of the current band. The receiver tracks beat, line and band within a
// frame, checks tuser and tlast, and hands each complete band to tile_seq together with the configuration that was
// latched at the frame's first beat.
module pix_rx
  import elaenia_pkg::*;
(
  input  logic          clk,
  input  logic          reset_n,
  input  logic          test_mode,

  // live pixels
  input  logic [63:0]   s_pix_tdata,
  input  logic          s_pix_tvalid,
  input  logic          s_pix_tlast,
  input  logic          s_pix_tuser,
  output logic          s_pix_tready,

  // register values
  input  frame_config_t frame_config,

  // live bank writes
  output logic          live_write,
  output logic          live_write_bank,
  output logic [8:0]    live_write_address,
  output logic [63:0]   live_write_data,

  // bands
  output logic          band_start,
  output logic          band_start_bank,
  output logic          frame_closed,
  output logic          band_ready,
  output band_info_t    band_ready_info,

  // events and status
  output logic          frame_event,
  output logic [1:0]    pixel_line_errors,
  output logic          frame_active
);

  localparam int BEAT_BITS = $clog2(LINE_BEATS);
  localparam int LINE_BITS = $clog2(BAND_LINES);
  localparam int PIXELS_PER_BEAT = 8;
  localparam int BEATS_PER_WORD = LINE_BEATS / WORDS_PER_LINE;

  // state
  logic                 in_frame;
  logic                 discarding;
  logic [BEAT_BITS-1:0] beat;
  logic [LINE_BITS-1:0] line;
  logic [5:0]           band;
  logic                 bank;
  logic [3:0]           frame_number;
  logic                 band_error;
  frame_config_t        frame_settings;

  // ready out of reset
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s_pix_tready <= 1'b0;
    end else begin
      s_pix_tready <= 1'b1;
    end
  end

  // port register
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_user;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_data <= '0;
      beat_last <= 1'b0;
      beat_user <= 1'b0;
    end else begin
      beat_valid <= s_pix_tvalid & s_pix_tready;
      beat_data <= s_pix_tdata;
      beat_last <= s_pix_tlast;
      beat_user <= s_pix_tuser;
    end
  end

  // beat classification
  logic frame_begin;
  logic frame_start;
  logic receiving;

  assign frame_begin = beat_valid & beat_user;
  assign frame_start = frame_begin & frame_config.enable;
  assign receiving = frame_start | (beat_valid & ~beat_user & in_frame & ~discarding);

  // position of this beat
  logic [BEAT_BITS-1:0] beat_now;
  logic [LINE_BITS-1:0] line_now;
  logic [5:0]           band_now;

  assign beat_now = frame_start ? '0 : beat;
  assign line_now = frame_start ? '0 : line;
  assign band_now = frame_start ? '0 : band;

  // line, band and frame ends
  logic beat_final;
  logic line_end;
  logic band_first_beat;
  logic band_end;
  logic frame_end;
  logic tlast_error;
  logic restart_error;

  assign beat_final = &beat_now;
  assign line_end = receiving & (beat_last | beat_final);
  assign band_first_beat = receiving & (beat_now == '0) & (line_now == '0);
  assign band_end = line_end & (&line_now);
  assign frame_end = band_end & (band_now == frame_settings.bands - 6'd1);
  assign tlast_error = line_end & (beat_last ^ beat_final);
  assign restart_error = frame_begin & in_frame;

  // frame state
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_frame <= 1'b0;
      discarding <= 1'b0;
    end else if (receiving) begin
      in_frame <= ~frame_end;
      discarding <= line_end & ~beat_last & ~frame_end;
    end else if (frame_begin) begin
      in_frame <= 1'b0;
      discarding <= 1'b0;
    end else if (beat_valid & discarding & beat_last) begin
      discarding <= 1'b0;
    end
  end

  // position counters
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat <= '0;
      line <= '0;
      band <= '0;
    end else if (receiving) begin
      beat <= line_end ? '0 : beat_now + 1'b1;
      line <= line_end ? line_now + 1'b1 : line_now;
      band <= band_end ? band_now + 1'b1 : band_now;
    end
  end

  // frame bank
  logic frame_clk;

  clock_gate u_frame_gate (
    .clk        (clk),
    .enable     (frame_start),
    .test_enable(test_mode),
    .gated_clk  (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_settings <= '0;
    end else begin
      frame_settings <= frame_config;
    end
  end

  // frame count
  // The count starts at all ones so that the first frame after reset is frame 0. It stays on clk, because a gated
  // register whose reset is low from time zero is never reset in simulation until its gate opens, which shows only
  // where the reset value is not zero.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_number <= '1;
    end else if (frame_start) begin
      frame_number <= frame_number + 1'b1;
    end
  end

  // band bank and error flag
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank <= 1'b0;
      band_error <= 1'b0;
    end else if (receiving) begin
      bank <= bank ^ band_end;
      band_error <= (band_error & ~band_first_beat) | tlast_error;
    end
  end

  // binarizer
  // The first beat of a frame is compared with the register value, since the latch takes it only at this edge.
  logic [7:0]                 threshold;
  logic [PIXELS_PER_BEAT-1:0] beat_pixels;

  assign threshold = beat_user ? frame_config.pixel_threshold : frame_settings.pixel_threshold;

  always_comb begin
    for (int i = 0; i < PIXELS_PER_BEAT; i++) begin
      beat_pixels[i] = beat_data[8*i +: 8] >= threshold;
    end
  end

  // word packing
  // One bank per slot of eight pixels, clocked only on the beats that fill it. The slot is decoded with constant
  // part-selects, because Yosys's slang frontend wrote only the lowest byte for a part-select indexed by the beat
  // count.
  // Slices on separate gated clocks keep the register's name. Verilator only simulates them more slowly.
  // verilator lint_off MULTIDRIVEN
  logic [63:0] word;
  // verilator lint_on MULTIDRIVEN

  for (genvar slot = 0; slot < BEATS_PER_WORD; slot++) begin : word_slot
    logic word_slot_load;
    logic word_slot_clk;

    assign word_slot_load = receiving & (beat_now[2:0] == 3'(slot));

    clock_gate u_word_slot_gate (
      .clk        (clk),
      .enable     (word_slot_load),
      .test_enable(test_mode),
      .gated_clk  (word_slot_clk)
    );

    always_ff @(posedge word_slot_clk or negedge reset_n) begin
      if (!reset_n) begin
        word[PIXELS_PER_BEAT*slot +: PIXELS_PER_BEAT] <= '0;
      end else begin
        word[PIXELS_PER_BEAT*slot +: PIXELS_PER_BEAT] <= beat_pixels;
      end
    end
  end

  assign live_write_data = word;

  // bank write
  // The address and bank load only on the beat that completes a word, since the live bank takes them only with
  // live_write in the next cycle.
  logic write_load;
  logic write_address_clk;

  assign write_load = receiving & ((beat_now[2:0] == 3'(BEATS_PER_WORD - 1)) | beat_last);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      live_write <= 1'b0;
    end else begin
      live_write <= write_load;
    end
  end

  clock_gate u_write_address_gate (
    .clk        (clk),
    .enable     (write_load),
    .test_enable(test_mode),
    .gated_clk  (write_address_clk)
  );

  always_ff @(posedge write_address_clk or negedge reset_n) begin
    if (!reset_n) begin
      live_write_bank <= 1'b0;
      live_write_address <= '0;
    end else begin
      live_write_bank <= bank;
      live_write_address <= {line_now, beat_now[BEAT_BITS-1:3]};
    end
  end

  // band handover
  // frame_closed comes with the last band's band_ready, or alone when a tuser cuts the frame.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      band_start <= 1'b0;
      band_ready <= 1'b0;
      frame_closed <= 1'b0;
    end else begin
      band_start <= band_first_beat;
      band_ready <= band_end;
      frame_closed <= frame_end | restart_error;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      band_start_bank <= 1'b0;
    end else if (band_first_beat) begin
      band_start_bank <= bank;
    end
  end

  logic band_info_clk;

  clock_gate u_band_info_gate (
    .clk        (clk),
    .enable     (band_end),
    .test_enable(test_mode),
    .gated_clk  (band_info_clk)
  );

  always_ff @(posedge band_info_clk or negedge reset_n) begin
    if (!reset_n) begin
      band_ready_info <= '0;
    end else begin
      band_ready_info.config_data <= frame_settings;
      band_ready_info.frame <= frame_number;
      band_ready_info.band <= band_now;
      band_ready_info.bank <= bank;
      band_ready_info.line_error <= band_error | tlast_error;
    end
  end

  // events and status
  // A tuser inside a frame that also has tlast ends the new frame's line 0 early, so one beat can hold two errors.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_event <= 1'b0;
      pixel_line_errors <= 2'd0;
    end else begin
      frame_event <= frame_start;
      pixel_line_errors <= {1'b0, tlast_error} + {1'b0, restart_error};
    end
  end

  assign frame_active = in_frame;

endmodule
