// The reference ring keeps 64 reference lines in four banks, with the even and odd beats of a line in
// separate bank pairs, so that one read gives two neighbouring beats. The read data is captured at the
// macro pins and then cut to a 40-bit window from the slot's first column. Columns outside the image and
// rows that are not read come out as zeros and are flagged unknown.
module ref_ring
  import elaenia_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_mode,
  input  logic                   scan_en,

  // writes from the reference receiver
  input  logic                   ring_write,
  input  logic                   ring_write_odd,
  input  logic [8:0]             ring_write_address,
  input  logic [63:0]            ring_write_data,

  // read slots
  input  logic                   ring_read_valid,
  input  logic                   ring_read,
  input  logic [5:0]             ring_read_line,
  input  logic [10:0]            ring_read_column,

  // window
  output logic [WINDOW_BITS-1:0] window_data,
  output logic [WINDOW_BITS-1:0] window_known
);

  // read addresses
  // The window starts in beat column[10:6], from -1 to 15, and ends in the next one. The even bank gives
  // the even beat of the two and the odd bank the odd one, so the even index rounds up. A beat outside the
  // line is not read.
  logic       read_request;
  logic [2:0] even_index;
  logic [2:0] odd_index;
  logic       even_read;
  logic       odd_read;
  logic [8:0] even_address;
  logic [8:0] odd_address;

  assign read_request = ring_read_valid & ring_read;
  assign even_index = ring_read_column[9:7] + {2'b00, ring_read_column[6]};
  assign odd_index = ring_read_column[9:7];
  assign even_read = read_request & (ring_read_column[10:6] != 5'd15);
  assign odd_read = read_request & ~ring_read_column[10];
  assign even_address = {ring_read_line, even_index};
  assign odd_address = {ring_read_line, odd_index};

  // words of the beat pair that the window reaches
  // Only the first SEARCH_COLUMNS bits of the window are used (the search takes that many, the compare fewer), so a
  // bank is read only if those bits reach its word. From column[5:0] on, they always reach the first beat's high
  // word, its low word below offset 32, and the second beat's low and high words from offsets 65 and 97 minus
  // SEARCH_COLUMNS. The window bits above SEARCH_COLUMNS may then carry stale data, and no unit reads them.
  localparam int SEARCH_COLUMNS = TILE_SIZE + 2 * SEARCH_RANGE;

  logic [5:0] offset;
  logic       first_low;
  logic       second_low;
  logic       second_high;
  logic       even_low_read;
  logic       even_high_read;
  logic       odd_low_read;
  logic       odd_high_read;

  assign offset = ring_read_column[5:0];
  assign first_low = ~offset[5];
  assign second_low = offset >= 6'(65 - SEARCH_COLUMNS);
  assign second_high = offset >= 6'(97 - SEARCH_COLUMNS);
  assign even_low_read = even_read & (ring_read_column[6] ? second_low : first_low);
  assign even_high_read = even_read & (~ring_read_column[6] | second_high);
  assign odd_low_read = odd_read & (ring_read_column[6] ? first_low : second_low);
  assign odd_high_read = odd_read & (ring_read_column[6] | second_high);

  // banks
  logic even_write;
  logic odd_write;

  assign even_write = ring_write & ~ring_write_odd;
  assign odd_write = ring_write & ring_write_odd;

  logic [31:0] even_low_data;
  logic [31:0] even_high_data;
  logic [31:0] odd_low_data;
  logic [31:0] odd_high_data;

  sram_2p_512x32 u_even_low (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (even_write),
    .write_address(ring_write_address),
    .write_data   (ring_write_data[31:0]),
    .read_enable  (even_low_read),
    .read_address (even_address),
    .read_data    (even_low_data)
  );

  sram_2p_512x32 u_even_high (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (even_write),
    .write_address(ring_write_address),
    .write_data   (ring_write_data[63:32]),
    .read_enable  (even_high_read),
    .read_address (even_address),
    .read_data    (even_high_data)
  );

  sram_2p_512x32 u_odd_low (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (odd_write),
    .write_address(ring_write_address),
    .write_data   (ring_write_data[31:0]),
    .read_enable  (odd_low_read),
    .read_address (odd_address),
    .read_data    (odd_low_data)
  );

  sram_2p_512x32 u_odd_high (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (odd_write),
    .write_address(ring_write_address),
    .write_data   (ring_write_data[63:32]),
    .read_enable  (odd_high_read),
    .read_address (odd_address),
    .read_data    (odd_high_data)
  );

  // capture at the macro pins
  // A bank's output changes only after a read, so each capture register loads in the cycle after its bank's read.
  // Slices on separate gated clocks keep the register's name. Verilator only simulates them more slowly.
  // verilator lint_off MULTIDRIVEN
  logic [63:0] even_beat;
  logic [63:0] odd_beat;
  // verilator lint_on MULTIDRIVEN
  logic        even_low_read_1;
  logic        even_high_read_1;
  logic        odd_low_read_1;
  logic        odd_high_read_1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      even_low_read_1 <= 1'b0;
      even_high_read_1 <= 1'b0;
      odd_low_read_1 <= 1'b0;
      odd_high_read_1 <= 1'b0;
    end else begin
      even_low_read_1 <= even_low_read;
      even_high_read_1 <= even_high_read;
      odd_low_read_1 <= odd_low_read;
      odd_high_read_1 <= odd_high_read;
    end
  end

  logic even_low_capture_clk;
  logic even_high_capture_clk;
  logic odd_low_capture_clk;
  logic odd_high_capture_clk;

  clock_gate u_even_low_capture_gate (
    .clk        (clk),
    .enable     (even_low_read_1),
    .test_enable(test_mode),
    .gated_clk  (even_low_capture_clk)
  );

  clock_gate u_even_high_capture_gate (
    .clk        (clk),
    .enable     (even_high_read_1),
    .test_enable(test_mode),
    .gated_clk  (even_high_capture_clk)
  );

  clock_gate u_odd_low_capture_gate (
    .clk        (clk),
    .enable     (odd_low_read_1),
    .test_enable(test_mode),
    .gated_clk  (odd_low_capture_clk)
  );

  clock_gate u_odd_high_capture_gate (
    .clk        (clk),
    .enable     (odd_high_read_1),
    .test_enable(test_mode),
    .gated_clk  (odd_high_capture_clk)
  );

  always_ff @(posedge even_low_capture_clk or negedge reset_n) begin
    if (!reset_n) begin
      even_beat[31:0] <= '0;
    end else begin
      even_beat[31:0] <= even_low_data;
    end
  end

  always_ff @(posedge even_high_capture_clk or negedge reset_n) begin
    if (!reset_n) begin
      even_beat[63:32] <= '0;
    end else begin
      even_beat[63:32] <= even_high_data;
    end
  end

  always_ff @(posedge odd_low_capture_clk or negedge reset_n) begin
    if (!reset_n) begin
      odd_beat[31:0] <= '0;
    end else begin
      odd_beat[31:0] <= odd_low_data;
    end
  end

  always_ff @(posedge odd_high_capture_clk or negedge reset_n) begin
    if (!reset_n) begin
      odd_beat[63:32] <= '0;
    end else begin
      odd_beat[63:32] <= odd_high_data;
    end
  end

  // slot alongside the macro and the capture
  logic        read_1;
  logic        read_2;
  logic [10:0] column_1;
  logic [10:0] column_2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      column_1 <= '0;
      column_2 <= '0;
    end else begin
      read_1 <= read_request;
      read_2 <= read_1;
      column_1 <= ring_read_column;
      column_2 <= column_1;
    end
  end

  // window cut
  logic [127:0]           beat_pair;
  logic [WINDOW_BITS-1:0] window_cut;
  logic [WINDOW_BITS-1:0] known;

  assign beat_pair = column_2[6] ? {even_beat, odd_beat} : {odd_beat, even_beat};
  assign window_cut = beat_pair[{1'b0, column_2[5:0]} +: WINDOW_BITS];

  always_comb begin
    for (int i = 0; i < WINDOW_BITS; i++) begin
      logic signed [11:0] column;
      column = $signed({column_2[10], column_2}) + 12'(i);
      known[i] = read_2 && column >= 0 && column < 12'(LINE_PIXELS);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window_data <= '0;
      window_known <= '0;
    end else begin
      window_data <= window_cut & known;
      window_known <= known;
    end
  end

  // no address is read and written in the same cycle
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!reset_n)
    !(even_write && even_read && ring_write_address == even_address));
  assert property (@(posedge clk) disable iff (!reset_n)
    !(odd_write && odd_read && ring_write_address == odd_address));
  // verilator lint_on SYNCASYNCNET

endmodule
