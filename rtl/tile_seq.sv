// The tile sequencer runs every tile of a band through a search pass and a compare pass on the read ports
// of the ring and the live bank. The searches run ahead through the band, each one centered on the clamped
// shift of the tile before, and take every other read cycle. The compares follow from a queue of the
// tiles' shifts in the other cycles as compare_ready allows, and a band is cut when its live bank starts
// to refill.
module tile_seq
  import elaenia_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         test_mode,

  // bands from the live receiver
  input  logic                         band_start,
  input  logic                         band_start_bank,
  input  logic                         frame_closed,
  input  logic                         band_ready,
  input  band_info_t                   band_ready_info,

  // reference lines and frames
  input  logic [LINE_COUNT_BITS-1:0]   ref_lines_written,
  input  logic                         ref_frame_valid,
  input  logic [LINE_COUNT_BITS-1:0]   ref_frame_base,
  output logic                         ref_frame_pop,
  output logic [LINE_COUNT_BITS-1:0]   ring_free_line,

  // ring read slots
  output logic                         ring_read_valid,
  output logic                         ring_read,
  output logic [5:0]                   ring_read_line,
  output logic [10:0]                  ring_read_column,

  // live reads
  output logic                         live_read,
  output logic                         live_read_bank,
  output logic [8:0]                   live_read_address,
  output logic                         live_read_half,

  // search and tracking
  output logic                         search_window_valid,
  output logic                         search_live_valid,
  output logic                         search_first,
  output logic                         search_last,
  output logic                         search_active,
  output logic signed [SHIFT_BITS-1:0] center_x,
  output logic signed [SHIFT_BITS-1:0] center_y,
  input  logic                         shift_valid,
  input  logic signed [SHIFT_BITS-1:0] shift_x,
  input  logic signed [SHIFT_BITS-1:0] shift_y,
  input  logic signed [SHIFT_BITS-1:0] next_center_x,
  input  logic signed [SHIFT_BITS-1:0] next_center_y,

  // compare
  input  logic                         compare_ready,
  output logic                         compare_window_valid,
  output logic                         compare_live_valid,
  output logic                         compare_first,
  output logic                         compare_last,
  output logic                         tile_valid,
  output tile_info_t                   tile_info,
  input  logic                         compare_overflow,
  input  logic                         compare_overflow_pass,

  // status
  output logic                         band_active
);

  localparam int SEARCH_READS = TILE_SIZE + 2 * SEARCH_RANGE;
  localparam int SEARCH_LIVE_FIRST = 2 * SEARCH_RANGE;
  localparam int COMPARE_READS = TILE_SIZE + 2;
  localparam int COMPARE_LIVE_FIRST = 2;
  localparam int LAST_TILE = TILES_PER_BAND - 1;
  localparam int TILE_BITS = $clog2(TILES_PER_BAND);
  localparam int ROW_BITS = 6;

  // rows relative to the band's first row, from -RING_MARGIN to 31 + RING_MARGIN
  typedef logic signed [ROW_BITS:0] band_row_t;
  typedef logic signed [10:0]       column_t;

  function automatic logic row_in_image(input band_row_t row, input logic first_band, input logic last_band);
    return !(first_band && row < 0) && !(last_band && row > band_row_t'(BAND_LINES - 1));
  endfunction

  // bank slots
  // Each live bank holds at most one band, so a band is kept with its bank until its last compare read or
  // its last skipped tile. The older of the two is the one that runs.
  logic [1:0] bank_valid;
  logic [1:0] bank_killed;
  // Each slot has its own gated clock. Verilator simulates such elements correctly and only warns.
  // verilator lint_off MULTIDRIVEN
  band_info_t bank_info [2];
  // verilator lint_on MULTIDRIVEN
  logic       oldest_bank;
  logic [3:0] oldest_frame;
  logic [5:0] oldest_band;
  logic [5:0] oldest_bands;
  logic       oldest_valid;
  logic       oldest_killed;
  logic       band_running;
  logic       band_done;
  logic       band_cut;

  assign oldest_frame = bank_info[oldest_bank].frame;
  assign oldest_band = bank_info[oldest_bank].band;
  assign oldest_bands = bank_info[oldest_bank].config_data.bands;
  assign oldest_valid = bank_valid[oldest_bank];
  assign oldest_killed = bank_killed[oldest_bank];
  assign band_cut = band_running & oldest_killed;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_valid <= '0;
      bank_killed <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (band_done && oldest_bank == 1'(bank)) begin
          bank_valid[bank] <= 1'b0;
          bank_killed[bank] <= 1'b0;
        end else if (band_ready && band_ready_info.bank == 1'(bank)) begin
          bank_valid[bank] <= 1'b1;
          bank_killed[bank] <= 1'b0;
        end else if (band_start && band_start_bank == 1'(bank) && bank_valid[bank]) begin
          bank_killed[bank] <= 1'b1;
        end
      end
    end
  end

  // band information, gated per slot
  logic [1:0] bank_info_load;
  logic [1:0] bank_info_clk;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_info_load[bank] = band_ready & (band_ready_info.bank == 1'(bank))
                                & ~(band_done & (oldest_bank == 1'(bank)));

    clock_gate u_bank_info_gate (
      .clk        (clk),
      .enable     (bank_info_load[bank]),
      .test_enable(test_mode),
      .gated_clk  (bank_info_clk[bank])
    );

    always_ff @(posedge bank_info_clk[bank] or negedge reset_n) begin
      if (!reset_n) begin
        bank_info[bank] <= '0;
      end else begin
        bank_info[bank] <= band_ready_info;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      oldest_bank <= 1'b0;
    end else if (band_done) begin
      oldest_bank <= ~oldest_bank;
    end else if (band_ready && !bank_valid[~band_ready_info.bank]) begin
      oldest_bank <= band_ready_info.bank;
    end
  end

  // live frames that add no more bands
  // Frames close in order, each with its last band or when a tuser cuts it.
  logic [3:0] frames_closed;
  logic       frames_closed_clk;

  clock_gate u_frames_closed_gate (
    .clk        (clk),
    .enable     (frame_closed),
    .test_enable(test_mode),
    .gated_clk  (frames_closed_clk)
  );

  always_ff @(posedge frames_closed_clk or negedge reset_n) begin
    if (!reset_n) begin
      frames_closed <= '0;
    end else begin
      frames_closed <= frames_closed + 4'd1;
    end
  end

  // reference frame pairing
  // Reference frame n pairs with live frame n. Queued frames older than the oldest band's frame are
  // popped and dropped on the way to its own. While no band is held, the head is dropped as soon as its
  // live frame has closed, since a frame cut before its first band adds none. Frame numbers are compared
  // modulo 16, so the reference may trail the camera by at most 14 frames.
  logic [3:0]                 frames_popped;
  logic [3:0]                 frames_unpaired;
  logic                       base_frame_open;
  logic                       head_closed;
  logic [LINE_COUNT_BITS-1:0] frame_base;
  logic                       oldest_paired;

  assign frames_unpaired = frames_closed - frames_popped;
  assign base_frame_open = frames_unpaired == 4'hF;
  assign head_closed = (frames_unpaired != 4'h0) & ~base_frame_open;
  assign oldest_paired = (oldest_frame + 4'd1) == frames_popped;
  assign ref_frame_pop = ref_frame_valid & (oldest_valid ? ~oldest_paired : head_closed);

  logic frame_clk;

  clock_gate u_frame_gate (
    .clk        (clk),
    .enable     (ref_frame_pop),
    .test_enable(test_mode),
    .gated_clk  (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge reset_n) begin
    if (!reset_n) begin
      frames_popped <= '0;
      frame_base <= '0;
    end else begin
      frames_popped <= frames_popped + 4'd1;
      frame_base <= ref_frame_base;
    end
  end

  // reference lines of the oldest band
  logic                       oldest_last;
  logic [11:0]                oldest_first_line;
  logic [11:0]                oldest_end_line;
  logic [11:0]                following_first_line;
  logic [LINE_COUNT_BITS-1:0] lines_available;
  logic                       lines_ready;

  assign oldest_last = ({1'b0, oldest_band} + 7'd1) >= {1'b0, oldest_bands};
  assign oldest_first_line = (oldest_band == '0) ? '0 : {1'b0, oldest_band, 5'd0} - 12'(RING_MARGIN);
  assign oldest_end_line = oldest_last ? {1'b0, oldest_bands, 5'd0}
                                       : {1'b0, oldest_band, 5'd0} + 12'(BAND_LINES + RING_MARGIN);
  assign following_first_line = oldest_last ? {1'b0, oldest_bands, 5'd0}
                                            : {1'b0, oldest_band, 5'd0} + 12'(BAND_LINES - RING_MARGIN);
  assign lines_available = ref_lines_written - frame_base;

  // The count is registered because the band start waits on it anyway. It is valid one cycle after the
  // oldest band or its pairing changes, and is held low while a band runs.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lines_ready <= 1'b0;
    end else begin
      lines_ready <= ~band_running & oldest_valid & oldest_paired & ~lines_available[LINE_COUNT_BITS-1]
                   & (lines_available >= LINE_COUNT_BITS'(oldest_end_line));
    end
  end

  // ring residency
  // The free line only moves forward. It moves to the first line of the next band when a band ends, to the
  // first line of a waiting band, and along with the written lines while the oldest band still waits for
  // its reference frame, since every line written then belongs to a frame that no band needs any more.
  // With no band held and the paired frame closed, no band needs a line below the head of the queue, or
  // below the written lines when the queue is empty. That frees the rows of a band that a cut dropped.
  // It never passes the written lines, or the receiver's distance to it would wrap and stop the ring.
  logic [LINE_COUNT_BITS-1:0] free_candidate;
  logic                       free_update;

  always_comb begin
    free_candidate = ref_lines_written;
    free_update = 1'b0;
    if (band_done) begin
      free_candidate = frame_base + LINE_COUNT_BITS'(following_first_line);
      free_update = oldest_paired;
    end else if (!band_running && oldest_valid && oldest_paired) begin
      free_candidate = frame_base + LINE_COUNT_BITS'(oldest_first_line);
      free_update = 1'b1;
    end else if (oldest_valid && !oldest_paired && !ref_frame_valid) begin
      free_update = 1'b1;
    end else if (!oldest_valid && !base_frame_open) begin
      free_candidate = ref_frame_valid ? ref_frame_base : ref_lines_written;
      free_update = free_candidate != ring_free_line;
    end
  end

  // The candidate, its limit at the written lines and the step forward take one cycle each, to keep the
  // 16-bit arithmetic apart. A line that no band needs stays unneeded, so a candidate may arrive late.
  logic [LINE_COUNT_BITS-1:0] free_candidate_1;
  logic                       free_update_1;
  logic [LINE_COUNT_BITS-1:0] free_beyond;
  logic [LINE_COUNT_BITS-1:0] free_target;
  logic                       free_update_2;
  logic [LINE_COUNT_BITS-1:0] free_advance;

  assign free_beyond = free_candidate_1 - ref_lines_written;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      free_update_1 <= 1'b0;
      free_update_2 <= 1'b0;
    end else begin
      free_update_1 <= free_update;
      free_update_2 <= free_update_1;
    end
  end

  // The candidate and the target load only in the cycles whose update flag follows them, since nothing
  // reads them in other cycles.
  logic free_candidate_clk;
  logic free_target_clk;

  clock_gate u_free_candidate_gate (
    .clk        (clk),
    .enable     (free_update),
    .test_enable(test_mode),
    .gated_clk  (free_candidate_clk)
  );

  always_ff @(posedge free_candidate_clk or negedge reset_n) begin
    if (!reset_n) begin
      free_candidate_1 <= '0;
    end else begin
      free_candidate_1 <= free_candidate;
    end
  end

  clock_gate u_free_target_gate (
    .clk        (clk),
    .enable     (free_update_1),
    .test_enable(test_mode),
    .gated_clk  (free_target_clk)
  );

  always_ff @(posedge free_target_clk or negedge reset_n) begin
    if (!reset_n) begin
      free_target <= '0;
    end else begin
      free_target <= (free_beyond != '0 && !free_beyond[LINE_COUNT_BITS-1]) ? ref_lines_written : free_candidate_1;
    end
  end

  assign free_advance = free_target - ring_free_line;

  logic ring_free_line_load;
  logic ring_free_line_clk;

  assign ring_free_line_load = free_update_2 & ~free_advance[LINE_COUNT_BITS-1];

  clock_gate u_ring_free_line_gate (
    .clk        (clk),
    .enable     (ring_free_line_load),
    .test_enable(test_mode),
    .gated_clk  (ring_free_line_clk)
  );

  always_ff @(posedge ring_free_line_clk or negedge reset_n) begin
    if (!reset_n) begin
      ring_free_line <= '0;
    end else begin
      ring_free_line <= free_target;
    end
  end

  // band start
  typedef enum logic [1:0] {
    SEARCH_IDLE,
    SEARCH_READ,
    SEARCH_WAIT
  } search_state_t;

  search_state_t search_state;
  logic          band_begin;
  logic          skip_begin;

  assign band_begin = ~band_running & (search_state == SEARCH_IDLE) & oldest_valid & ~oldest_killed & oldest_paired
                    & lines_ready;
  assign skip_begin = ~band_running & oldest_valid & oldest_killed;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      band_running <= 1'b0;
    end else if (band_begin || skip_begin) begin
      band_running <= 1'b1;
    end else if (band_done) begin
      band_running <= 1'b0;
    end
  end

  assign band_active = |bank_valid;

  // band geometry
  logic [5:0] band_line;
  logic       band_first;
  logic       band_last;
  logic [5:0] begin_line;

  assign begin_line = frame_base[5:0] + {oldest_band[0], 5'd0};

  logic band_geometry_clk;

  clock_gate u_band_geometry_gate (
    .clk        (clk),
    .enable     (band_begin),
    .test_enable(test_mode),
    .gated_clk  (band_geometry_clk)
  );

  always_ff @(posedge band_geometry_clk or negedge reset_n) begin
    if (!reset_n) begin
      band_line <= '0;
      band_first <= 1'b0;
      band_last <= 1'b0;
    end else begin
      band_line <= begin_line;
      band_first <= oldest_band == '0;
      band_last <= oldest_last;
    end
  end

  // centers
  // A band's first tile starts from the clamped shift of the first tile of the band before, which is
  // committed only once that tile has been compared, so that a skipped tile leaves it unchanged.
  logic signed [SHIFT_BITS-1:0] begin_center_x;
  logic signed [SHIFT_BITS-1:0] begin_center_y;
  logic signed [SHIFT_BITS-1:0] band_center_x;
  logic signed [SHIFT_BITS-1:0] band_center_y;
  logic signed [SHIFT_BITS-1:0] first_center_x;
  logic signed [SHIFT_BITS-1:0] first_center_y;
  logic                         search_store;
  logic                         search_continue;
  logic                         first_tile_compared;
  logic [TILE_BITS-1:0]         search_tile;

  assign begin_center_x = (oldest_band == '0) ? '0 : band_center_x;
  assign begin_center_y = (oldest_band == '0) ? '0 : band_center_y;

  // The first tile's center loads with its queue entry and shares that entry's gate.
  logic first_center_clk;

  always_ff @(posedge first_center_clk or negedge reset_n) begin
    if (!reset_n) begin
      first_center_x <= '0;
      first_center_y <= '0;
    end else begin
      first_center_x <= next_center_x;
      first_center_y <= next_center_y;
    end
  end

  logic band_center_clear;
  logic band_center_load;
  logic band_center_clk;

  assign band_center_clear = (band_begin | skip_begin) & (oldest_band == '0);
  assign band_center_load = band_center_clear | first_tile_compared;

  clock_gate u_band_center_gate (
    .clk        (clk),
    .enable     (band_center_load),
    .test_enable(test_mode),
    .gated_clk  (band_center_clk)
  );

  always_ff @(posedge band_center_clk or negedge reset_n) begin
    if (!reset_n) begin
      band_center_x <= '0;
      band_center_y <= '0;
    end else if (band_center_clear) begin
      band_center_x <= '0;
      band_center_y <= '0;
    end else begin
      band_center_x <= first_center_x;
      band_center_y <= first_center_y;
    end
  end

  // search pass
  // Rows are issued on every other cycle. The first row of the next tile is issued in the cycle after
  // shift_valid, straight from the tracker's center, to keep the tracking loop short.
  logic [ROW_BITS-1:0]  search_row;
  band_row_t            search_band_row;
  logic [5:0]           search_line;
  column_t              search_column;
  logic                 search_gap;
  logic [TILE_BITS:0]   tiles_searched;
  logic                 search_issue;
  logic                 search_tile_last;
  band_row_t            begin_band_row;
  band_row_t            next_band_row;
  logic [5:0]           next_line;
  column_t              next_column;

  assign search_issue = (search_state == SEARCH_READ) & ~search_gap & ~band_cut;
  assign search_tile_last = search_tile == TILE_BITS'(LAST_TILE);
  assign search_store = (search_state == SEARCH_WAIT) & shift_valid & band_running & ~band_cut;
  assign search_continue = search_store & ~search_tile_last;

  assign begin_band_row = band_row_t'(begin_center_y) - band_row_t'(SEARCH_RANGE);
  assign next_band_row = band_row_t'(next_center_y) - band_row_t'(SEARCH_RANGE);
  assign next_line = band_line + next_band_row[5:0];
  assign next_column = column_t'({search_tile + TILE_BITS'(1), 5'd0}) + column_t'(next_center_x)
                     - column_t'(SEARCH_RANGE);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      search_state <= SEARCH_IDLE;
      search_gap <= 1'b0;
    end else if (band_begin) begin
      search_state <= SEARCH_READ;
      search_gap <= 1'b0;
    end else begin
      case (search_state)
        SEARCH_READ: begin
          if (band_cut) begin
            search_state <= SEARCH_IDLE;
          end else if (search_issue) begin
            search_gap <= 1'b1;
            if (search_row == ROW_BITS'(SEARCH_READS - 1)) begin
              search_state <= SEARCH_WAIT;
            end
          end else begin
            search_gap <= 1'b0;
          end
        end
        SEARCH_WAIT: begin
          if (search_continue) begin
            search_state <= SEARCH_READ;
            search_gap <= 1'b1;
          end else if (shift_valid) begin
            search_state <= SEARCH_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // tile start
  // The center and the tile's place load on the same condition but through two gates. With one gate,
  // synthesis merges center_x[0] and search_column[0], which always agree, and the 1.2 name is lost.
  logic search_start;
  logic center_clk;
  logic search_place_clk;

  assign search_start = band_begin | search_continue;

  clock_gate u_center_gate (
    .clk        (clk),
    .enable     (search_start),
    .test_enable(test_mode),
    .gated_clk  (center_clk)
  );

  always_ff @(posedge center_clk or negedge reset_n) begin
    if (!reset_n) begin
      center_x <= '0;
      center_y <= '0;
    end else if (band_begin) begin
      center_x <= begin_center_x;
      center_y <= begin_center_y;
    end else begin
      center_x <= next_center_x;
      center_y <= next_center_y;
    end
  end

  clock_gate u_search_place_gate (
    .clk        (clk),
    .enable     (search_start),
    .test_enable(test_mode),
    .gated_clk  (search_place_clk)
  );

  always_ff @(posedge search_place_clk or negedge reset_n) begin
    if (!reset_n) begin
      search_tile <= '0;
      search_column <= '0;
    end else if (band_begin) begin
      search_tile <= '0;
      search_column <= column_t'(begin_center_x) - column_t'(SEARCH_RANGE);
    end else begin
      search_tile <= search_tile + TILE_BITS'(1);
      search_column <= next_column;
    end
  end

  // row counters
  logic search_rows_load;
  logic search_rows_clk;

  assign search_rows_load = band_begin | search_issue | search_continue;

  clock_gate u_search_rows_gate (
    .clk        (clk),
    .enable     (search_rows_load),
    .test_enable(test_mode),
    .gated_clk  (search_rows_clk)
  );

  always_ff @(posedge search_rows_clk or negedge reset_n) begin
    if (!reset_n) begin
      search_row <= '0;
      search_band_row <= '0;
      search_line <= '0;
    end else if (band_begin) begin
      search_row <= '0;
      search_band_row <= begin_band_row;
      search_line <= begin_line + begin_band_row[5:0];
    end else if (search_continue) begin
      search_row <= ROW_BITS'(1);
      search_band_row <= next_band_row + band_row_t'(1);
      search_line <= next_line + 6'd1;
    end else begin
      search_row <= search_row + ROW_BITS'(1);
      search_band_row <= search_band_row + band_row_t'(1);
      search_line <= search_line + 6'd1;
    end
  end

  assign search_active = search_state != SEARCH_IDLE;

  // shift queue
  // One gated clock per entry
  // verilator lint_off MULTIDRIVEN
  logic signed [SHIFT_BITS-1:0] queue_shift_x [TILES_PER_BAND];
  logic signed [SHIFT_BITS-1:0] queue_shift_y [TILES_PER_BAND];
  // verilator lint_on MULTIDRIVEN

  logic [TILES_PER_BAND-1:0] queue_shift_load;
  logic [TILES_PER_BAND-1:0] queue_shift_clk;

  assign first_center_clk = queue_shift_clk[0];

  for (genvar tile = 0; tile < TILES_PER_BAND; tile++) begin : g_queue
    assign queue_shift_load[tile] = search_store & (search_tile == TILE_BITS'(tile));

    clock_gate u_queue_shift_gate (
      .clk        (clk),
      .enable     (queue_shift_load[tile]),
      .test_enable(test_mode),
      .gated_clk  (queue_shift_clk[tile])
    );

    always_ff @(posedge queue_shift_clk[tile] or negedge reset_n) begin
      if (!reset_n) begin
        queue_shift_x[tile] <= '0;
        queue_shift_y[tile] <= '0;
      end else begin
        queue_shift_x[tile] <= shift_x;
        queue_shift_y[tile] <= shift_y;
      end
    end
  end

  logic [TILE_BITS:0] tiles_searched_next;

  always_comb begin
    tiles_searched_next = tiles_searched;
    if (band_begin) begin
      tiles_searched_next = '0;
    end else if (search_store) begin
      tiles_searched_next = tiles_searched + (TILE_BITS+1)'(1);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tiles_searched <= '0;
    end else begin
      tiles_searched <= tiles_searched_next;
    end
  end

  // compare pass
  typedef enum logic [1:0] {
    COMPARE_IDLE,
    COMPARE_LOAD,
    COMPARE_READ,
    COMPARE_SKIP
  } compare_state_t;

  compare_state_t               compare_state;
  logic [TILE_BITS-1:0]         compare_tile;
  logic [ROW_BITS-1:0]          compare_row;
  band_row_t                    compare_band_row;
  logic [5:0]                   compare_line;
  column_t                      compare_column;
  logic signed [SHIFT_BITS-1:0] compare_shift_x;
  logic signed [SHIFT_BITS-1:0] compare_shift_y;
  logic                         slot_compare;
  logic                         slot_token;
  logic                         compare_accept;
  logic                         token_accept;
  logic                         compare_tile_complete;
  logic                         compare_tile_last;
  logic                         compare_shift_ready;
  band_row_t                    load_band_row;

  assign compare_accept = slot_compare & compare_ready;
  assign token_accept = slot_token & compare_ready;
  assign compare_tile_complete = compare_accept & (compare_row == ROW_BITS'(COMPARE_READS - 1));
  assign compare_tile_last = compare_tile == TILE_BITS'(LAST_TILE);
  assign band_done = (compare_tile_complete | token_accept) & compare_tile_last;
  assign first_tile_compared = compare_tile_complete & (compare_tile == '0);
  assign load_band_row = band_row_t'(queue_shift_y[compare_tile]) - band_row_t'(1);

  logic [TILE_BITS-1:0] compare_tile_next;

  always_comb begin
    compare_tile_next = compare_tile;
    if (band_begin || skip_begin) begin
      compare_tile_next = '0;
    end else if (((compare_state == COMPARE_READ && compare_tile_complete)
                  || (compare_state == COMPARE_SKIP && token_accept)) && !compare_tile_last) begin
      compare_tile_next = compare_tile + TILE_BITS'(1);
    end
  end

  // The compare of a tile may start once its search is stored. The test is registered from the next
  // counts to keep the compare gates' enables shallow.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      compare_tile <= '0;
      compare_shift_ready <= 1'b0;
    end else begin
      compare_tile <= compare_tile_next;
      compare_shift_ready <= tiles_searched_next > {1'b0, compare_tile_next};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      compare_state <= COMPARE_IDLE;
    end else if (band_begin) begin
      compare_state <= COMPARE_LOAD;
    end else if (skip_begin) begin
      compare_state <= COMPARE_SKIP;
    end else begin
      case (compare_state)
        COMPARE_LOAD: begin
          if (band_cut) begin
            compare_state <= COMPARE_SKIP;
          end else if (compare_shift_ready) begin
            compare_state <= COMPARE_READ;
          end
        end
        COMPARE_READ: begin
          if (compare_tile_complete) begin
            if (compare_tile_last) begin
              compare_state <= COMPARE_IDLE;
            end else begin
              compare_state <= COMPARE_LOAD;
            end
          end else if (band_cut) begin
            compare_state <= COMPARE_SKIP;
          end
        end
        COMPARE_SKIP: begin
          if (token_accept && compare_tile_last) begin
            compare_state <= COMPARE_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // overflow tiles
  // Once the compare has counted more than MAX_RUNS runs in the pass, the next read is made the pass's last, which
  // ends the tile as usual. It reads the next row of the tile, which is resident, and its marks are dropped with the
  // rest of the tile. The pass bit is compared because the flag is set a few cycles after its row was read and stays
  // set until the compare sees the next pass, which may already run here. A pass whose first read is still waiting
  // has not toggled the bit, so it is left alone.
  logic compare_pass;
  logic overflow_jump;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      compare_pass <= 1'b0;
    end else if (tile_valid & ~slot_token) begin
      compare_pass <= ~compare_pass;
    end
  end

  assign overflow_jump = compare_overflow & (compare_overflow_pass == compare_pass)
                       & (compare_state == COMPARE_READ) & (compare_row != '0);

  // compare tile start and row counters
  // band_begin and skip_begin, which take priority over both loads, need band_running low, and the compare
  // leaves IDLE only while a band runs, so the enables leave them out to stay shallow.
  logic compare_start;
  logic compare_step;
  logic compare_load_clk;
  logic compare_rows_load;
  logic compare_rows_clk;

  assign compare_start = (compare_state == COMPARE_LOAD) & ~band_cut & compare_shift_ready;
  assign compare_step = (compare_state == COMPARE_READ) & compare_accept;
  assign compare_rows_load = compare_start | compare_step | overflow_jump;

  clock_gate u_compare_load_gate (
    .clk        (clk),
    .enable     (compare_start),
    .test_enable(test_mode),
    .gated_clk  (compare_load_clk)
  );

  always_ff @(posedge compare_load_clk or negedge reset_n) begin
    if (!reset_n) begin
      compare_column <= '0;
      compare_shift_x <= '0;
      compare_shift_y <= '0;
    end else begin
      compare_column <= column_t'({compare_tile, 5'd0}) + column_t'(queue_shift_x[compare_tile]) - column_t'(1);
      compare_shift_x <= queue_shift_x[compare_tile];
      compare_shift_y <= queue_shift_y[compare_tile];
    end
  end

  clock_gate u_compare_rows_gate (
    .clk        (clk),
    .enable     (compare_rows_load),
    .test_enable(test_mode),
    .gated_clk  (compare_rows_clk)
  );

  always_ff @(posedge compare_rows_clk or negedge reset_n) begin
    if (!reset_n) begin
      compare_row <= '0;
      compare_band_row <= '0;
      compare_line <= '0;
    end else if (compare_start) begin
      compare_row <= '0;
      compare_band_row <= load_band_row;
      compare_line <= band_line + load_band_row[5:0];
    end else begin
      compare_row <= overflow_jump ? ROW_BITS'(COMPARE_READS - 1) : compare_row + ROW_BITS'(1);
      compare_band_row <= compare_band_row + band_row_t'(compare_accept);
      compare_line <= compare_line + 6'(compare_accept);
    end
  end

  // next read slot
  // The search has the port whenever it has a row. A compare read or a skipped tile counts only if
  // compare_ready is high in the cycle in which it is presented. A compare read is offered only after a
  // cycle with compare_ready high, so that a stalled compare does not keep the banks reading.
  logic [ROW_BITS-1:0]  compare_row_next;
  band_row_t            compare_band_row_next;
  logic [5:0]           compare_line_next;
  logic [TILE_BITS-1:0] token_tile_next;
  logic                 prepare_search;
  logic                 prepare_compare;
  logic                 prepare_token;

  assign compare_row_next = overflow_jump ? ROW_BITS'(COMPARE_READS - 1) : compare_row + ROW_BITS'(compare_accept);
  assign compare_band_row_next = compare_band_row + band_row_t'(compare_accept);
  assign compare_line_next = compare_line + 6'(compare_accept);
  assign token_tile_next = compare_tile + TILE_BITS'(token_accept);

  assign prepare_search = search_issue | search_continue;
  assign prepare_compare = (compare_state == COMPARE_READ) & ~compare_tile_complete & ~band_cut & compare_ready
                         & ~prepare_search;
  assign prepare_token = (compare_state == COMPARE_SKIP) & ~(token_accept & compare_tile_last);

  logic                 slot_search;
  logic                 slot_first;
  logic                 slot_last;
  logic                 slot_live;
  logic [TILE_BITS-1:0] slot_tile;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_search <= 1'b0;
      slot_compare <= 1'b0;
      slot_token <= 1'b0;
      ring_read_valid <= 1'b0;
      ring_read <= 1'b0;
      live_read <= 1'b0;
      slot_first <= 1'b0;
      slot_last <= 1'b0;
      slot_live <= 1'b0;
    end else begin
      slot_search <= prepare_search;
      slot_compare <= prepare_compare;
      slot_token <= prepare_token;
      ring_read_valid <= prepare_search | prepare_compare;
      if (search_continue) begin
        ring_read <= row_in_image(next_band_row, band_first, band_last);
        live_read <= 1'b0;
        slot_first <= 1'b1;
        slot_last <= 1'b0;
        slot_live <= 1'b0;
      end else if (search_issue) begin
        ring_read <= row_in_image(search_band_row, band_first, band_last);
        live_read <= search_row >= ROW_BITS'(SEARCH_LIVE_FIRST);
        slot_first <= search_row == '0;
        slot_last <= search_row == ROW_BITS'(SEARCH_READS - 1);
        slot_live <= search_row >= ROW_BITS'(SEARCH_LIVE_FIRST);
      end else if (prepare_compare) begin
        ring_read <= row_in_image(compare_band_row_next, band_first, band_last);
        live_read <= compare_row_next >= ROW_BITS'(COMPARE_LIVE_FIRST);
        slot_first <= compare_row_next == '0;
        slot_last <= compare_row_next == ROW_BITS'(COMPARE_READS - 1);
        slot_live <= compare_row_next >= ROW_BITS'(COMPARE_LIVE_FIRST);
      end else begin
        ring_read <= 1'b0;
        live_read <= 1'b0;
        slot_first <= 1'b0;
        slot_last <= 1'b0;
        slot_live <= 1'b0;
      end
    end
  end

  // slot addresses, held while no slot is offered
  logic [4:0] search_live_row;
  logic [4:0] compare_live_row;

  assign search_live_row = 5'(search_row - ROW_BITS'(SEARCH_LIVE_FIRST));
  assign compare_live_row = 5'(compare_row_next - ROW_BITS'(COMPARE_LIVE_FIRST));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ring_read_line <= '0;
      ring_read_column <= '0;
      live_read_bank <= 1'b0;
      live_read_address <= '0;
      live_read_half <= 1'b0;
      slot_tile <= '0;
    end else if (search_continue) begin
      ring_read_line <= next_line;
      ring_read_column <= next_column;
      live_read_bank <= oldest_bank;
      slot_tile <= search_tile + TILE_BITS'(1);
    end else if (search_issue) begin
      ring_read_line <= search_line;
      ring_read_column <= search_column;
      live_read_bank <= oldest_bank;
      live_read_address <= {search_live_row, search_tile[TILE_BITS-1:1]};
      live_read_half <= search_tile[0];
      slot_tile <= search_tile;
    end else if (prepare_compare) begin
      ring_read_line <= compare_line_next;
      ring_read_column <= compare_column;
      live_read_bank <= oldest_bank;
      live_read_address <= {compare_live_row, compare_tile[TILE_BITS-1:1]};
      live_read_half <= compare_tile[0];
      slot_tile <= compare_tile;
    end else if (prepare_token) begin
      live_read_bank <= oldest_bank;
      slot_tile <= token_tile_next;
    end
  end

  // control aligned with the window and the live row
  typedef struct packed {
    logic                  search_window;
    logic                  search_live;
    logic                  search_first;
    logic                  search_last;
    logic                  compare_window;
    logic                  compare_live;
    logic                  compare_first;
    logic                  compare_last;
  } aligned_t;

  aligned_t aligned_in;
  aligned_t aligned [READ_LATENCY];

  always_comb begin
    aligned_in.search_window = slot_search;
    aligned_in.search_live = slot_search & slot_live;
    aligned_in.search_first = slot_search & slot_first;
    aligned_in.search_last = slot_search & slot_last;
    aligned_in.compare_window = compare_accept;
    aligned_in.compare_live = compare_accept & slot_live;
    aligned_in.compare_first = compare_accept & slot_first;
    aligned_in.compare_last = compare_accept & slot_last;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int stage = 0; stage < READ_LATENCY; stage++) begin
        aligned[stage] <= '0;
      end
    end else begin
      aligned[0] <= aligned_in;
      for (int stage = 1; stage < READ_LATENCY; stage++) begin
        aligned[stage] <= aligned[stage-1];
      end
    end
  end

  aligned_t aligned_out;

  assign aligned_out = aligned[READ_LATENCY-1];
  assign search_window_valid = aligned_out.search_window;
  assign search_live_valid = aligned_out.search_live;
  assign search_first = aligned_out.search_first;
  assign search_last = aligned_out.search_last;
  assign compare_window_valid = aligned_out.compare_window;
  assign compare_live_valid = aligned_out.compare_live;
  assign compare_first = aligned_out.compare_first;
  assign compare_last = aligned_out.compare_last;

  // tiles for the compare
  // A tile goes out with its first compare read, and a skipped tile alone, in the cycle in which it is
  // presented and taken. The compare delays the end beat of a cut tile behind the rows still in flight.
  assign tile_valid = (compare_accept & slot_first) | token_accept;
  assign tile_info.band_info = bank_info[live_read_bank];
  assign tile_info.tile = slot_tile;
  assign tile_info.shift_x = slot_token ? '0 : compare_shift_x;
  assign tile_info.shift_y = slot_token ? '0 : compare_shift_y;
  assign tile_info.skipped = slot_token;

  // tracking loop
  // The search array accumulates a row two cycles after it arrives with search_last. The next tile's first
  // row must be presented within eight cycles of that accumulation, unless that row's band has been cut.
  // A band cut near its end can finish and hand over to the next band within the window, so the check is
  // also excused when the oldest bank, which turns only at the end of a band, has turned since that row.
  localparam int ACCUMULATE_DELAY = 2;
  localparam int LOOP_LIMIT = 8;

  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!reset_n)
    $past(search_last && !search_tile_last, ACCUMULATE_DELAY + LOOP_LIMIT)
      |-> (search_state == SEARCH_READ && search_row != '0) || !band_running || band_cut
          || oldest_bank != $past(oldest_bank, ACCUMULATE_DELAY + LOOP_LIMIT));

  // registered start test and the compare gates
  assert property (@(posedge clk) disable iff (!reset_n)
    compare_shift_ready == (tiles_searched > {1'b0, compare_tile}));
  assert property (@(posedge clk) disable iff (!reset_n)
    compare_state != COMPARE_IDLE |-> band_running);
  // verilator lint_on SYNCASYNCNET

endmodule
