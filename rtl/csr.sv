// Register file and AXI4-Lite slave.
// The slave and the configuration registers run on clk_ctl and are reset by the control reset. The event counters
// run on clk, so that events one clk cycle apart are all counted, each behind a clock gate that opens on its event
// or the clear, and are reset by the core reset. Reads of the counters and of the status bits take the clk registers
// directly, over a path that is timed in one clk period.
// The output held flag of revision 1.2 sits beside the counters, on clk, with the same reset and clear.
// A synchronized reset clears its registers in the clk cycle after the synchronizer's edge, too late for the next
// edge, so the values that cross to the other reset read as their reset values while that reset is asserted.
module csr
  import elaenia_pkg::*;
(
  input  logic          clk,
  input  logic          clk_ctl,
  input  logic          core_reset_n,
  input  logic          control_reset_n,
  input  logic          csr_reset_n,
  input  logic          test_mode,

  // AXI4-Lite slave
  // Address bits 1:0, data bits 31:11 and the upper two strobes reach no register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          s_csr_awvalid,
  output logic          s_csr_awready,
  input  logic [7:0]    s_csr_awaddr,
  input  logic          s_csr_wvalid,
  output logic          s_csr_wready,
  input  logic [31:0]   s_csr_wdata,
  input  logic [3:0]    s_csr_wstrb,
  output logic          s_csr_bvalid,
  input  logic          s_csr_bready,
  output logic [1:0]    s_csr_bresp,
  input  logic          s_csr_arvalid,
  output logic          s_csr_arready,
  input  logic [7:0]    s_csr_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          s_csr_rvalid,
  input  logic          s_csr_rready,
  output logic [31:0]   s_csr_rdata,
  output logic [1:0]    s_csr_rresp,

  // register values
  output frame_config_t frame_config,

  // counter events, on clk
  input  logic          frame_event,
  input  logic [1:0]    pixel_line_errors,
  input  logic [1:0]    ref_line_errors,
  input  logic          record_sent,
  input  logic          record_dropped,
  input  logic          tile_overflow_event,
  input  logic          tile_skipped_event,
  input  logic          band_done,

  // status, on clk
  input  logic          frame_active,
  input  logic          band_active,
  input  logic          status_waiting,
  input  logic          ref_frame_queued,
  input  logic          output_held_cycle
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  // counter order, from FRAMES at 0x20 up to LINE_ERRORS at 0x38
  localparam int COUNTERS = 7;
  localparam int COUNT_FRAMES = 0;
  localparam int COUNT_BANDS_DONE = 1;
  localparam int COUNT_RECORDS_SENT = 2;
  localparam int COUNT_RECORDS_DROPPED = 3;
  localparam int COUNT_TILES_OVERFLOW = 4;
  localparam int COUNT_TILES_SKIPPED = 5;
  localparam int COUNT_LINE_ERRORS = 6;

  // configuration registers
  logic        enable;
  logic [7:0]  pixel_threshold;
  logic [5:0]  bands;
  logic [10:0] area_extra;
  logic [10:0] area_missing;
  logic        mask_extra;
  logic        mask_missing;
  logic        clear_counters;

  // configuration toward the core
  // csr_release clears these registers a clk cycle after the control reset's edge, and pix_rx samples them at the
  // next edge, so while the synchronized reset is asserted the core takes the reset values from the reset itself.
  localparam frame_config_t CONFIG_RESET = '{mask_missing: 1'b0, mask_extra: 1'b0, enable: 1'b0,
                                             pixel_threshold: DEFAULT_PIXEL_THRESHOLD, bands: DEFAULT_BANDS,
                                             area_extra: DEFAULT_AREA_EXTRA, area_missing: DEFAULT_AREA_MISSING};

  frame_config_t config_registers;

  assign config_registers.mask_missing = mask_missing;
  assign config_registers.mask_extra = mask_extra;
  assign config_registers.enable = enable;
  assign config_registers.pixel_threshold = pixel_threshold;
  assign config_registers.bands = bands;
  assign config_registers.area_extra = area_extra;
  assign config_registers.area_missing = area_missing;

  reset_mask #(
    .WIDTH      ($bits(frame_config_t)),
    .RESET_VALUE(CONFIG_RESET)
  ) u_config_mask (
    .reset_n  (control_reset_n),
    .value_in (config_registers),
    .value_out(frame_config)
  );

  // write handshake
  // awready and wready rise together in the cycle after both valids are seen with no response pending.
  logic write_ready;
  logic write_fire;

  always_ff @(posedge clk_ctl or negedge csr_reset_n) begin
    if (!csr_reset_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= s_csr_awvalid & s_csr_wvalid & ~write_ready & ~s_csr_bvalid;
    end
  end

  assign s_csr_awready = write_ready;
  assign s_csr_wready = write_ready;
  assign write_fire = write_ready & s_csr_awvalid & s_csr_wvalid;

  // write decode
  logic [5:0] write_word;
  logic       write_control;
  logic       write_pixel_threshold;
  logic       write_bands;
  logic       write_area_extra;
  logic       write_area_missing;
  logic       write_read_only;

  assign write_word = s_csr_awaddr[7:2];
  assign write_control = write_fire & (write_word == REG_CONTROL[7:2]);
  assign write_pixel_threshold = write_fire & (write_word == REG_PIXEL_THRESHOLD[7:2]);
  assign write_bands = write_fire & (write_word == REG_BANDS[7:2]);
  assign write_area_extra = write_fire & (write_word == REG_AREA_EXTRA[7:2]);
  assign write_area_missing = write_fire & (write_word == REG_AREA_MISSING[7:2]);

  always_comb begin
    write_read_only = (write_word == REG_ID[7:2]) | (write_word == REG_STATUS[7:2]);
    for (int i = 0; i < COUNTERS; i++) begin
      write_read_only = write_read_only | (write_word == REG_FRAMES[7:2] + 6'(i));
    end
  end

  // write response
  always_ff @(posedge clk_ctl or negedge csr_reset_n) begin
    if (!csr_reset_n) begin
      s_csr_bvalid <= 1'b0;
      s_csr_bresp <= RESPONSE_OKAY;
    end else if (write_fire) begin
      s_csr_bvalid <= 1'b1;
      if (write_control | write_pixel_threshold | write_bands | write_area_extra | write_area_missing) begin
        s_csr_bresp <= RESPONSE_OKAY;
      end else if (write_read_only) begin
        s_csr_bresp <= RESPONSE_SLVERR;
      end else begin
        s_csr_bresp <= RESPONSE_DECERR;
      end
    end else if (s_csr_bready) begin
      s_csr_bvalid <= 1'b0;
    end
  end

  // configuration writes
  always_ff @(posedge clk_ctl or negedge csr_reset_n) begin
    if (!csr_reset_n) begin
      enable <= 1'b0;
      pixel_threshold <= DEFAULT_PIXEL_THRESHOLD;
      bands <= DEFAULT_BANDS;
      area_extra <= DEFAULT_AREA_EXTRA;
      area_missing <= DEFAULT_AREA_MISSING;
    end else begin
      if (write_control & s_csr_wstrb[0]) begin
        enable <= s_csr_wdata[0];
      end
      if (write_pixel_threshold & s_csr_wstrb[0]) begin
        pixel_threshold <= s_csr_wdata[7:0];
      end
      if (write_bands & s_csr_wstrb[0]) begin
        bands <= (s_csr_wdata[5:0] == '0) ? 6'd1 : s_csr_wdata[5:0];
      end
      if (write_area_extra & s_csr_wstrb[0]) begin
        area_extra[7:0] <= s_csr_wdata[7:0];
      end
      if (write_area_extra & s_csr_wstrb[1]) begin
        area_extra[10:8] <= s_csr_wdata[10:8];
      end
      if (write_area_missing & s_csr_wstrb[0]) begin
        area_missing[7:0] <= s_csr_wdata[7:0];
      end
      if (write_area_missing & s_csr_wstrb[1]) begin
        area_missing[10:8] <= s_csr_wdata[10:8];
      end
    end
  end

  // class masks
  always_ff @(posedge clk_ctl or negedge csr_reset_n) begin
    if (!csr_reset_n) begin
      mask_extra <= 1'b0;
      mask_missing <= 1'b0;
    end else if (write_control & s_csr_wstrb[0]) begin
      mask_extra <= s_csr_wdata[2];
      mask_missing <= s_csr_wdata[3];
    end
  end

  // counter clear
  // High for the whole clk_ctl cycle after the write, so the counters on clk are cleared at both of its clk edges.
  always_ff @(posedge clk_ctl or negedge csr_reset_n) begin
    if (!csr_reset_n) begin
      clear_counters <= 1'b0;
    end else begin
      clear_counters <= write_control & s_csr_wstrb[0] & s_csr_wdata[1];
    end
  end

  logic clear_seen;

  reset_mask u_clear_mask (
    .reset_n  (control_reset_n),
    .value_in (clear_counters),
    .value_out(clear_seen)
  );

  // event counters
  // Slices on separate gated clocks keep the register's name. Verilator only simulates them more slowly.
  // verilator lint_off MULTIDRIVEN
  logic [31:0] counter [COUNTERS];
  // verilator lint_on MULTIDRIVEN
  logic [2:0]  increment [COUNTERS];

  assign increment[COUNT_FRAMES] = {2'd0, frame_event};
  assign increment[COUNT_BANDS_DONE] = {2'd0, band_done};
  assign increment[COUNT_RECORDS_SENT] = {2'd0, record_sent};
  assign increment[COUNT_RECORDS_DROPPED] = {2'd0, record_dropped};
  assign increment[COUNT_TILES_OVERFLOW] = {2'd0, tile_overflow_event};
  assign increment[COUNT_TILES_SKIPPED] = {2'd0, tile_skipped_event};
  assign increment[COUNT_LINE_ERRORS] = {1'b0, pixel_line_errors} + {1'b0, ref_line_errors};

  // saturating at all ones
  // Each counter adds in two halves. The carry into the upper half and the saturation are decided by comparing the
  // lower half and the step, so that no carry ripples through all 32 bits. A counter's clock runs only in a cycle
  // with its event or the clear, so the step is never zero and no hold path is left.
  logic [2:0]  step [COUNTERS];
  logic [15:0] lower_sum [COUNTERS];
  logic        lower_carry [COUNTERS];
  logic [15:0] upper_sum [COUNTERS];
  logic        saturate [COUNTERS];

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      step[i] = (increment[i] == 3'd0) ? 3'd1 : increment[i];
      lower_sum[i] = counter[i][15:0] + {13'd0, step[i]};
      lower_carry[i] = (counter[i][15:2] == 14'h3FFF) & (({1'b0, counter[i][1:0]} + step[i]) >= 3'd4);
      upper_sum[i] = counter[i][31:16] + {15'd0, lower_carry[i]};
      saturate[i] = lower_carry[i] & (counter[i][31:16] == 16'hFFFF);
    end
  end

  // counter banks
  for (genvar i = 0; i < COUNTERS; i++) begin : counter_bank
    logic counter_load;
    logic counter_clk;

    assign counter_load = clear_seen | (increment[i] != 3'd0);

    clock_gate u_counter_gate (
      .clk        (clk),
      .enable     (counter_load),
      .test_enable(test_mode),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        counter[i] <= '0;
      end else if (clear_seen) begin
        counter[i] <= '0;
      end else if (saturate[i]) begin
        counter[i] <= '1;
      end else begin
        counter[i] <= {upper_sum[i], lower_sum[i]};
      end
    end
  end

  // output held flag
  // Kept here on the ungated clk rather than in def_tx, whose gated clock stops once the output drains, so that a
  // clear written after that still reaches it. Written as one expression because the same logic as an if chain led
  // synthesis to merge u_tile_seq.center_x[4] into center_x[3], which always agree, and so lose a 1.1 register name.
  logic output_held;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      output_held <= 1'b0;
    end else begin
      output_held <= ~clear_seen & (output_held | output_held_cycle);
    end
  end

  // read handshake
  // arready is high while no read data waits, so a read is taken in the cycle that arvalid is seen.
  logic read_fire;
  logic read_valid_next;

  assign read_fire = s_csr_arvalid & s_csr_arready;
  assign read_valid_next = read_fire | (s_csr_rvalid & ~s_csr_rready);

  always_ff @(posedge clk_ctl or negedge csr_reset_n) begin
    if (!csr_reset_n) begin
      s_csr_arready <= 1'b0;
      s_csr_rvalid <= 1'b0;
    end else begin
      s_csr_arready <= ~read_valid_next;
      s_csr_rvalid <= read_valid_next;
    end
  end

  // read decode
  // Words of registers on clk pass a mask, since the core reset clears them in the cycle after its edge and a read
  // may be taken at the next one. All of them reset to 0.
  logic [5:0]  read_word;
  logic [31:0] control_data;
  logic [31:0] core_data;
  logic [31:0] core_data_seen;
  logic [31:0] read_data;
  logic [1:0]  read_response;

  assign read_word = s_csr_araddr[7:2];

  always_comb begin
    control_data = '0;
    core_data = '0;
    read_response = RESPONSE_OKAY;
    case (read_word)
      REG_ID[7:2]: control_data = ID_VALUE;
      REG_CONTROL[7:2]: control_data[3:0] = {mask_missing, mask_extra, 1'b0, enable};
      REG_PIXEL_THRESHOLD[7:2]: control_data[7:0] = pixel_threshold;
      REG_BANDS[7:2]: control_data[5:0] = bands;
      REG_AREA_EXTRA[7:2]: control_data[10:0] = area_extra;
      REG_AREA_MISSING[7:2]: control_data[10:0] = area_missing;
      REG_STATUS[7:2]: core_data[4:0] = {output_held, ref_frame_queued, status_waiting, band_active, frame_active};
      REG_FRAMES[7:2]: core_data = counter[COUNT_FRAMES];
      REG_BANDS_DONE[7:2]: core_data = counter[COUNT_BANDS_DONE];
      REG_RECORDS_SENT[7:2]: core_data = counter[COUNT_RECORDS_SENT];
      REG_RECORDS_DROPPED[7:2]: core_data = counter[COUNT_RECORDS_DROPPED];
      REG_TILES_OVERFLOW[7:2]: core_data = counter[COUNT_TILES_OVERFLOW];
      REG_TILES_SKIPPED[7:2]: core_data = counter[COUNT_TILES_SKIPPED];
      REG_LINE_ERRORS[7:2]: core_data = counter[COUNT_LINE_ERRORS];
      default: read_response = RESPONSE_DECERR;
    endcase
  end

  reset_mask #(.WIDTH(32)) u_core_read_mask (
    .reset_n  (core_reset_n),
    .value_in (core_data),
    .value_out(core_data_seen)
  );

  assign read_data = control_data | core_data_seen;

  always_ff @(posedge clk_ctl or negedge csr_reset_n) begin
    if (!csr_reset_n) begin
      s_csr_rdata <= '0;
      s_csr_rresp <= RESPONSE_OKAY;
    end else if (read_fire) begin
      s_csr_rdata <= read_data;
      s_csr_rresp <= read_response;
    end
  end

endmodule
