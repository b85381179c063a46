// Live band banks: the receiver's writes win the port, reads are captured at the pins and cut to one tile
module live_buf
  import elaenia_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_mode,
  input  logic                 scan_en,

  // writes from the live receiver
  input  logic                 live_write,
  input  logic                 live_write_bank,
  input  logic [8:0]           live_write_address,
  input  logic [63:0]          live_write_data,

  // reads from the tile sequencer
  input  logic                 live_read,
  input  logic                 live_read_bank,
  input  logic [8:0]           live_read_address,
  input  logic                 live_read_half,
  output logic [TILE_SIZE-1:0] live_row
);

  // banks
  logic        write_bank0;
  logic        write_bank1;
  logic        read_bank0;
  logic        read_bank1;
  logic [63:0] read_data0;
  logic [63:0] read_data1;

  assign write_bank0 = live_write & ~live_write_bank;
  assign write_bank1 = live_write & live_write_bank;
  assign read_bank0 = live_read & ~live_read_bank;
  assign read_bank1 = live_read & live_read_bank;

  sram_1p_512x64 u_bank0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (write_bank0 | read_bank0),
    .write     (write_bank0),
    .address   (write_bank0 ? live_write_address : live_read_address),
    .write_data(live_write_data),
    .read_data (read_data0)
  );

  sram_1p_512x64 u_bank1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (write_bank1 | read_bank1),
    .write     (write_bank1),
    .address   (write_bank1 ? live_write_address : live_read_address),
    .write_data(live_write_data),
    .read_data (read_data1)
  );

  // capture at the macro pins
  // A bank's output changes only after an access (a write passes its data through), so each capture register
  // loads in the cycle after its bank's access.
  logic [63:0] captured0;
  logic [63:0] captured1;
  logic        bank0_accessed;
  logic        bank1_accessed;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank0_accessed <= 1'b0;
      bank1_accessed <= 1'b0;
    end else begin
      bank0_accessed <= write_bank0 | read_bank0;
      bank1_accessed <= write_bank1 | read_bank1;
    end
  end

  logic capture0_clk;
  logic capture1_clk;

  clock_gate u_capture0_gate (
    .clk        (clk),
    .enable     (bank0_accessed),
    .test_enable(test_mode),
    .gated_clk  (capture0_clk)
  );

  clock_gate u_capture1_gate (
    .clk        (clk),
    .enable     (bank1_accessed),
    .test_enable(test_mode),
    .gated_clk  (capture1_clk)
  );

  always_ff @(posedge capture0_clk or negedge reset_n) begin
    if (!reset_n) begin
      captured0 <= '0;
    end else begin
      captured0 <= read_data0;
    end
  end

  always_ff @(posedge capture1_clk or negedge reset_n) begin
    if (!reset_n) begin
      captured1 <= '0;
    end else begin
      captured1 <= read_data1;
    end
  end

  // bank and half alongside the macro and the capture
  logic bank_1;
  logic bank_2;
  logic half_1;
  logic half_2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_1 <= 1'b0;
      bank_2 <= 1'b0;
      half_1 <= 1'b0;
      half_2 <= 1'b0;
    end else begin
      bank_1 <= live_read_bank;
      bank_2 <= bank_1;
      half_1 <= live_read_half;
      half_2 <= half_1;
    end
  end

  // tile cut
  logic [63:0] selected;

  assign selected = bank_2 ? captured1 : captured0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      live_row <= '0;
    end else begin
      live_row <= selected[TILE_SIZE*half_2 +: TILE_SIZE];
    end
  end

endmodule
