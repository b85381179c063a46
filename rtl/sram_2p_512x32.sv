// Reference ring bank: 512 x 32 two-port SRAM, port A writes, port B reads
module sram_2p_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // macro is kept idle during scan shift
  logic write_memory_enable;
  logic read_memory_enable;
  assign write_memory_enable = write_enable & ~scan_en;
  assign read_memory_enable = read_enable & ~scan_en;

  logic [31:0] unused_port_a_data;

  RM_IHPSG13_2P_512x32_c2_bm_bist macro (
    .A_CLK      (clk),
    .A_MEN      (write_memory_enable),
    .A_WEN      (1'b1),
    .A_REN      (1'b0),
    .A_ADDR     (write_address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (unused_port_a_data),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0),
    .B_CLK      (clk),
    .B_MEN      (read_memory_enable),
    .B_WEN      (1'b0),
    .B_REN      (1'b1),
    .B_ADDR     (read_address),
    .B_DIN      (32'd0),
    .B_DLY      (1'b1),
    .B_DOUT     (read_data),
    .B_BM       (32'd0),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  (32'd0)
  );

endmodule
