// Unit test of pix_rx
`timescale 1ns / 1ps

module pix_rx_tb;
  import elaenia_pkg::*;

  logic          clk = 1'b0;
  logic          reset_n = 1'b0;
  logic          test_mode = 1'b0;
  logic [63:0]   s_pix_tdata = '0;
  logic          s_pix_tvalid = 1'b0;
  logic          s_pix_tlast = 1'b0;
  logic          s_pix_tuser = 1'b0;
  logic          s_pix_tready;
  frame_config_t frame_config;
  logic          live_write;
  logic          live_write_bank;
  logic [8:0]    live_write_address;
  logic [63:0]   live_write_data;
  logic          band_start;
  logic          band_start_bank;
  logic          frame_closed;
  logic          band_ready;
  band_info_t    band_ready_info;
  logic          frame_event;
  logic [1:0]    pixel_line_errors;
  logic          frame_active;

  pix_rx dut (.*);

  always #5 clk = ~clk;

  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // expected outputs
  typedef struct {
    logic        bank;
    logic [8:0]  address;
    logic [63:0] data;
    logic [63:0] mask;
  } write_t;

  write_t     expected_writes[$];
  logic       expected_start_banks[$];
  band_info_t expected_ready[$];
  int         frames_seen = 0;
  int         line_errors_seen = 0;
  int         frames_expected = 0;
  int         line_errors_expected = 0;

  always @(posedge clk) begin
    if (reset_n) begin
      if (live_write) begin
        if (expected_writes.size() == 0) begin
          check(1'b0, $sformatf("unexpected write at %h", live_write_address));
        end else begin
          write_t expected;
          expected = expected_writes.pop_front();
          check(live_write_bank == expected.bank && live_write_address == expected.address,
                $sformatf("write to bank %0d address %h, expected bank %0d address %h", live_write_bank,
                          live_write_address, expected.bank, expected.address));
          check(((live_write_data ^ expected.data) & expected.mask) == '0,
                $sformatf("write data %h, expected %h under %h", live_write_data, expected.data, expected.mask));
        end
      end
      if (band_start) begin
        if (expected_start_banks.size() == 0) begin
          check(1'b0, "unexpected band_start");
        end else begin
          check(band_start_bank == expected_start_banks.pop_front(), "band_start_bank");
        end
      end
      if (band_ready) begin
        if (expected_ready.size() == 0) begin
          check(1'b0, "unexpected band_ready");
        end else begin
          band_info_t expected;
          expected = expected_ready.pop_front();
          check(band_ready_info == expected, $sformatf("band_ready_info %h, expected %h", band_ready_info, expected));
        end
      end
      if (frame_event) frames_seen++;
      line_errors_seen += int'(pixel_line_errors);
    end
  end

  // stream model
  frame_config_t latched;
  logic          model_bank = 1'b0;
  logic [3:0]    model_frame = 4'hF;
  int            model_line = 0;
  int            model_band = 0;
  logic          model_band_error = 1'b0;
  logic          model_in_frame = 1'b0;

  // one beat, after a random idle time
  task automatic drive_beat(input logic [63:0] data, input logic last, input logic user, input int idle_max);
    int idle;
    idle = (idle_max > 0) ? $urandom_range(idle_max) : 0;
    repeat (idle) begin
      @(negedge clk);
      s_pix_tvalid = 1'b0;
      s_pix_tdata = {$urandom, $urandom};
    end
    @(negedge clk);
    s_pix_tvalid = 1'b1;
    s_pix_tdata = data;
    s_pix_tlast = last;
    s_pix_tuser = user;
    @(posedge clk);
    check(s_pix_tready, "beat refused out of reset");
    @(negedge clk);
    s_pix_tvalid = 1'b0;
    s_pix_tlast = 1'b0;
    s_pix_tuser = 1'b0;
  endtask

  function automatic logic [7:0] binarize(input logic [63:0] data, input logic [7:0] threshold);
    logic [7:0] bits;
    for (int i = 0; i < 8; i++) begin
      bits[i] = data[8*i +: 8] >= threshold;
    end
    return bits;
  endfunction

  // frame start from the model's side
  task automatic model_frame_start(input frame_config_t settings);
    if (model_in_frame) begin
      line_errors_expected++;
    end
    if (settings.enable) begin
      latched = settings;
      model_frame = model_frame + 1'b1;
      model_line = 0;
      model_band = 0;
      model_in_frame = 1'b1;
      frames_expected++;
    end else begin
      model_in_frame = 1'b0;
    end
  endtask

  // A line of beats 0 to last_beat. With a tlast on last_beat unless omit_tlast, in which case the beats after
  // 127 up to the next tlast are sent as extra_beats. first_beat_user starts a frame with settings.
  task automatic send_line(input int last_beat, input logic omit_tlast, input int extra_beats,
                           input logic first_beat_user, input frame_config_t settings, input int idle_max);
    logic [63:0] word_data;
    logic [63:0] word_mask;
    logic        line_error;
    word_data = '0;
    word_mask = '0;
    for (int beat = 0; beat <= last_beat; beat++) begin
      logic [63:0] data;
      logic        user;
      logic        last;
      data = {$urandom, $urandom};
      user = first_beat_user && beat == 0;
      last = (beat == last_beat) && !omit_tlast;
      if (user) begin
        model_frame_start(settings);
      end
      if (model_in_frame) begin
        if (model_line == 0 && beat == 0) begin
          expected_start_banks.push_back(model_bank);
          model_band_error = 1'b0;
        end
        word_data[8*(beat%8) +: 8] = binarize(data, user ? settings.pixel_threshold : latched.pixel_threshold);
        word_mask[8*(beat%8) +: 8] = 8'hFF;
        if (beat % 8 == 7 || last) begin
          write_t expected;
          expected.bank = model_bank;
          expected.address = 9'(model_line * 16 + beat / 8);
          expected.data = word_data;
          expected.mask = word_mask;
          expected_writes.push_back(expected);
          word_mask = '0;
        end
      end
      drive_beat(data, last, user, idle_max);
    end
    if (!model_in_frame) begin
      return;
    end

    // line end
    line_error = (last_beat != 127) || omit_tlast;
    if (line_error) begin
      line_errors_expected++;
      model_band_error = 1'b1;
    end
    model_line++;
    if (model_line == 32) begin
      band_info_t info;
      info.config_data = latched;
      info.frame = model_frame;
      info.band = 6'(model_band);
      info.bank = model_bank;
      info.line_error = model_band_error;
      expected_ready.push_back(info);
      model_bank = ~model_bank;
      model_line = 0;
      model_band++;
      if (model_band == int'(latched.bands)) begin
        model_in_frame = 1'b0;
      end
    end

    // discarded beats after a missing tlast
    for (int beat = 0; beat < extra_beats; beat++) begin
      drive_beat({$urandom, $urandom}, beat == extra_beats - 1, 1'b0, idle_max);
    end
  endtask

  // beats of a line that is cut by the next frame start
  task automatic send_partial_line(input int beats);
    logic [63:0] word_data;
    word_data = '0;
    for (int beat = 0; beat < beats; beat++) begin
      logic [63:0] data;
      data = {$urandom, $urandom};
      if (model_in_frame) begin
        if (model_line == 0 && beat == 0) begin
          expected_start_banks.push_back(model_bank);
          model_band_error = 1'b0;
        end
        word_data[8*(beat%8) +: 8] = binarize(data, latched.pixel_threshold);
        if (beat % 8 == 7) begin
          write_t expected;
          expected.bank = model_bank;
          expected.address = 9'(model_line * 16 + beat / 8);
          expected.data = word_data;
          expected.mask = '1;
          expected_writes.push_back(expected);
        end
      end
      drive_beat(data, 1'b0, 1'b0, 1);
    end
  endtask

  task automatic send_frame(input frame_config_t settings, input int idle_max);
    for (int line = 0; line < 32 * int'(settings.bands); line++) begin
      send_line(127, 1'b0, 0, line == 0, settings, idle_max);
      // registers change under a running frame
      if (line == 3) begin
        frame_config.pixel_threshold = 8'($urandom);
        frame_config.bands = 6'($urandom_range(1, 63));
        frame_config.area_extra = 11'($urandom);
      end
    end
  endtask

  task automatic drain(input string step);
    repeat (4) @(posedge clk);
    check(expected_writes.size() == 0, $sformatf("%s: %0d writes missing", step, expected_writes.size()));
    check(expected_start_banks.size() == 0, $sformatf("%s: band_start missing", step));
    check(expected_ready.size() == 0, $sformatf("%s: band_ready missing", step));
    check(frames_seen == frames_expected, $sformatf("%s: %0d frame events, expected %0d", step, frames_seen,
                                                    frames_expected));
    check(line_errors_seen == line_errors_expected, $sformatf("%s: %0d line errors, expected %0d", step,
                                                              line_errors_seen, line_errors_expected));
    check(frame_active == model_in_frame, $sformatf("%s: frame_active", step));
  endtask

  function automatic frame_config_t random_config(input int bands);
    frame_config_t settings;
    settings.enable = 1'b1;
    settings.pixel_threshold = 8'($urandom);
    settings.bands = 6'(bands);
    settings.area_extra = 11'($urandom);
    settings.area_missing = 11'($urandom);
    return settings;
  endfunction

  initial begin
    frame_config_t settings;

    frame_config = random_config(1);
    repeat (3) @(posedge clk);
    check(!s_pix_tready, "tready high in reset");
    @(negedge clk);
    reset_n = 1'b1;

    // beats ahead of the first tuser are discarded
    send_line(127, 1'b0, 0, 1'b0, frame_config, 2);
    drain("before tuser");

    // two bands, registers changed meanwhile
    settings = random_config(2);
    frame_config = settings;
    send_frame(settings, 2);
    drain("two-band frame");

    // one band, back to back beats
    settings = random_config(1);
    frame_config = settings;
    send_frame(settings, 0);
    drain("one-band frame");

    // disabled frame
    settings = random_config(1);
    settings.enable = 1'b0;
    frame_config = settings;
    send_frame(settings, 0);
    drain("disabled frame");

    // line errors: early tlast, missing tlast with discarded beats, then clean lines
    settings = random_config(2);
    frame_config = settings;
    send_line(127, 1'b0, 0, 1'b1, settings, 1);
    send_line(50, 1'b0, 0, 1'b0, settings, 1);
    send_line(127, 1'b1, 3, 1'b0, settings, 1);
    send_line(0, 1'b0, 0, 1'b0, settings, 1);
    for (int line = 4; line < 64; line++) begin
      send_line(127, 1'b0, 0, 1'b0, settings, 0);
    end
    drain("line errors");

    // missing tlast on the last line of a frame
    settings = random_config(1);
    frame_config = settings;
    for (int line = 0; line < 32; line++) begin
      send_line(127, line == 31, (line == 31) ? 2 : 0, line == 0, settings, 0);
    end
    drain("missing tlast at frame end");

    // restart inside a frame, then a disabled restart
    settings = random_config(3);
    frame_config = settings;
    for (int line = 0; line < 35; line++) begin
      send_line(127, 1'b0, 0, line == 0, settings, 0);
    end
    send_partial_line(20);
    settings = random_config(1);
    frame_config = settings;
    send_frame(settings, 0);
    drain("restart");
    settings = random_config(2);
    frame_config = settings;
    for (int line = 0; line < 3; line++) begin
      send_line(127, 1'b0, 0, line == 0, settings, 0);
    end
    settings.enable = 1'b0;
    frame_config = settings;
    send_line(127, 1'b0, 0, 1'b1, settings, 0);
    drain("disabled restart");

    // core reset in mid-frame, then a frame numbered 0 in bank 0
    settings = random_config(1);
    frame_config = settings;
    for (int line = 0; line < 5; line++) begin
      send_line(127, 1'b0, 0, line == 0, settings, 0);
    end
    @(negedge clk);
    reset_n = 1'b0;
    #1;
    check(!s_pix_tready && !frame_active, "receiver not reset");
    expected_writes.delete();
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    @(posedge clk);
    #1;
    check(s_pix_tready, "tready low after reset");
    model_in_frame = 1'b0;
    model_bank = 1'b0;
    model_frame = 4'hF;
    send_line(127, 1'b0, 0, 1'b0, settings, 0);
    send_frame(settings, 0);
    drain("core reset");

    if (errors == 0) begin
      $display("pix_rx_tb PASS");
    end else begin
      $fatal(1, "pix_rx_tb FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "pix_rx_tb FAIL on the watchdog");
  end

endmodule
