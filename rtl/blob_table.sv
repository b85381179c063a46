// Blob table: two banks of 256 x 32 holding words A and B of each blob record, read data captured at the pins
module blob_table
  import elaenia_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         test_mode,
  input  logic                         scan_en,

  // labeler writes
  input  logic                         blob_write,
  input  logic [BLOB_ADDRESS_BITS-1:0] blob_write_address,
  input  logic [63:0]                  blob_write_data,

  // def_tx reads, data two cycles after the request
  input  logic                         blob_read,
  input  logic [BLOB_ADDRESS_BITS-1:0] blob_read_address,
  output logic [63:0]                  blob_read_data
);

  logic [31:0] word_a;
  logic [31:0] word_b;

  sram_2p_256x32 u_word_a (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (blob_write),
    .write_address(blob_write_address),
    .write_data   (blob_write_data[31:0]),
    .read_enable  (blob_read),
    .read_address (blob_read_address),
    .read_data    (word_a)
  );

  sram_2p_256x32 u_word_b (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (blob_write),
    .write_address(blob_write_address),
    .write_data   (blob_write_data[63:32]),
    .read_enable  (blob_read),
    .read_address (blob_read_address),
    .read_data    (word_b)
  );

  // capture registers at the macro pins
  // They load only in the cycle after a read, when the banks drive its data. In between, the banks hold their
  // outputs, so the registers keep exactly what a capture on every edge would have held.
  logic read_pending;
  logic capture_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= blob_read;
    end
  end

  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (read_pending),
    .test_enable(test_mode),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge reset_n) begin
    if (!reset_n) begin
      blob_read_data <= '0;
    end else begin
      blob_read_data <= {word_b, word_a};
    end
  end

endmodule
