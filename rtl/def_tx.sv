// Record output: area filter of each finished tile's blobs, overflow and band status records, m_def_ master.
// Finished tiles are served in order from the two halves of the blob table, one blob read per cycle, and a blob whose
// area reaches its class threshold, or that touches a tile edge, goes into an 8-record FIFO toward m_def_. A record
// is dropped when the FIFO is full or while a band status waits outside it. The status is sent once the FIFO is empty,
// and the statuses of bands that end meanwhile are merged into a second one, so that every band has exactly one.
module def_tx
  import elaenia_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         test_mode,

  // finished tiles from the labeler
  input  logic                         tile_done,
  // verilator lint_off UNUSEDSIGNAL
  input  tile_info_t                   tile_done_info,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]                   tile_blobs,
  input  logic                         tile_overflow,
  output logic [1:0]                   half_free,

  // blob table reads, data two cycles after the request
  output logic                         blob_read,
  output logic [BLOB_ADDRESS_BITS-1:0] blob_read_address,
  input  logic [63:0]                  blob_read_data,

  // defect records
  output logic [63:0]                  m_def_tdata,
  output logic                         m_def_tvalid,
  output logic                         m_def_tlast,
  input  logic                         m_def_tready,

  // events and status for csr
  output logic                         record_sent,
  output logic                         record_dropped,
  output logic                         tile_overflow_event,
  output logic                         tile_skipped_event,
  output logic                         band_done,
  output logic                         status_waiting
);

  localparam int FIFO_DEPTH = 8;
  localparam int SENT_BITS = 13;
  localparam int TILE_COUNT_BITS = 7;
  localparam int BANDS_BITS = 6;
  localparam int HOLD_CYCLES = FIFO_DEPTH + 2;

  // what a tile needs after the labeler has moved on
  typedef struct packed {
    logic [3:0]            frame;
    logic [5:0]            band;
    logic [4:0]            tile;
    logic [SHIFT_BITS-1:0] shift_x;
    logic [SHIFT_BITS-1:0] shift_y;
    logic [AREA_BITS-1:0]  area_extra;
    logic [AREA_BITS-1:0]  area_missing;
    logic                  mask_extra;
    logic                  mask_missing;
    logic                  line_error;
    logic                  skipped;
    logic                  overflow;
    logic [7:0]            blobs;
  } tile_entry_t;

  typedef struct packed {
    logic [3:0]                 frame;
    logic [5:0]                 band;
    logic [BANDS_BITS-1:0]      bands;
    logic [SENT_BITS-1:0]       sent;
    logic [SENT_BITS-1:0]       dropped;
    logic [TILE_COUNT_BITS-1:0] overflow;
    logic [TILE_COUNT_BITS-1:0] skipped;
    logic                       input_error;
  } status_t;

  function automatic logic [SENT_BITS-1:0] add_records(input logic [SENT_BITS-1:0] a, input logic [SENT_BITS-1:0] b);
    logic [SENT_BITS:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[SENT_BITS] ? '1 : sum[SENT_BITS-1:0];
  endfunction

  function automatic logic [TILE_COUNT_BITS-1:0] add_tiles(input logic [TILE_COUNT_BITS-1:0] a,
                                                           input logic [TILE_COUNT_BITS-1:0] b);
    logic [TILE_COUNT_BITS:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[TILE_COUNT_BITS] ? '1 : sum[TILE_COUNT_BITS-1:0];
  endfunction

  // clock gate
  logic        active;
  logic        gated_clk;
  // Each place and each FIFO entry has its own gated clock, so these arrays are written from one block per element.
  // verilator lint_off MULTIDRIVEN
  tile_entry_t tiles [2];
  // verilator lint_on MULTIDRIVEN
  logic [1:0]  tile_waiting;
  logic [1:0]  read_pipe;
  logic [3:0]  fifo_count;
  logic        status_valid;

  assign active = tile_done | (tile_waiting != 2'b00) | (read_pipe != 2'b00) | (fifo_count != 4'd0) | status_valid;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (active),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  // ---------------------------------------------------------------------------------------------------------------
  // finished tiles, one place per half

  // A tile is served once it is waiting and has not been started, the halves in turn. The tile whose data is in the
  // filter, or that ends at once, is the finishing one.
  logic        serve_parity;
  logic [1:0]  tile_started;
  // verilator lint_off UNUSEDSIGNAL
  tile_entry_t serving;
  tile_entry_t finishing;
  // verilator lint_on UNUSEDSIGNAL
  logic        finish_parity;
  logic        tile_finish;
  logic        start_reading;
  logic        tile_at_once;
  logic [1:0]  read_parity_pipe;

  assign serving = tiles[serve_parity];
  assign finish_parity = read_pipe[1] ? read_parity_pipe[1] : serve_parity;
  assign finishing = tiles[finish_parity];
  assign half_free = ~tile_waiting;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      tile_waiting <= 2'b00;
      tile_started <= 2'b00;
      serve_parity <= 1'b0;
    end else begin
      if (start_reading) begin
        tile_started[serve_parity] <= 1'b1;
      end
      if (start_reading | tile_at_once) begin
        serve_parity <= ~serve_parity;
      end
      if (tile_finish) begin
        tile_waiting[finish_parity] <= 1'b0;
        tile_started[finish_parity] <= 1'b0;
      end
      if (tile_done) begin
        tile_waiting[tile_done_info.tile[0]] <= 1'b1;
      end
    end
  end

  // tile places, each on its own gate
  // tile_done is part of the unit's activity term, so these enables need no copy of it.
  tile_entry_t arriving_tile;
  logic        tiles_0_load;
  logic        tiles_1_load;
  logic        tiles_0_clk;
  logic        tiles_1_clk;

  assign arriving_tile = '{
    frame: tile_done_info.band_info.frame,
    band: tile_done_info.band_info.band,
    tile: tile_done_info.tile,
    shift_x: tile_done_info.shift_x,
    shift_y: tile_done_info.shift_y,
    area_extra: tile_done_info.band_info.config_data.area_extra,
    area_missing: tile_done_info.band_info.config_data.area_missing,
    mask_extra: tile_done_info.band_info.config_data.mask_extra,
    mask_missing: tile_done_info.band_info.config_data.mask_missing,
    line_error: tile_done_info.band_info.line_error,
    skipped: tile_done_info.skipped,
    overflow: tile_overflow,
    blobs: tile_blobs
  };
  assign tiles_0_load = tile_done & ~tile_done_info.tile[0];
  assign tiles_1_load = tile_done & tile_done_info.tile[0];

  clock_gate u_tiles_0_gate (
    .clk        (clk),
    .enable     (tiles_0_load),
    .test_enable(test_mode),
    .gated_clk  (tiles_0_clk)
  );

  clock_gate u_tiles_1_gate (
    .clk        (clk),
    .enable     (tiles_1_load),
    .test_enable(test_mode),
    .gated_clk  (tiles_1_clk)
  );

  always_ff @(posedge tiles_0_clk or negedge reset_n) begin
    if (!reset_n) begin
      tiles[0] <= '0;
    end else begin
      tiles[0] <= arriving_tile;
    end
  end

  always_ff @(posedge tiles_1_clk or negedge reset_n) begin
    if (!reset_n) begin
      tiles[1] <= '0;
    end else begin
      tiles[1] <= arriving_tile;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // blob reads

  // A tile with blobs is read from index 0 on, one request per cycle, and ends when the data of its last request has
  // been filtered. The next tile with blobs of the band starts right after the last request. A skipped tile, an
  // overflow tile and a tile without blobs wait until no data is in flight, and end in the cycle they are served.
  //
  // The first tile of a band also waits for the band before to end and, for up to HOLD_CYCLES, for its status to
  // leave. With m_def_tready high that is enough for the FIFO to drain and the status to go, so that no record is
  // dropped, and with the output held off the tiles still flow and the records are dropped.
  logic       band_first;
  logic       status_hold;
  logic [3:0] hold_count;
  logic       serve_ready;
  logic       reading;
  logic       read_parity;
  logic [7:0] read_index;
  logic [7:0] read_blobs;
  logic       read_last;
  logic [1:0] read_last_pipe;
  logic       at_once;

  assign band_first = serving.tile == 5'd0;
  assign status_hold = band_first & ((read_pipe != 2'b00) | (status_valid & (hold_count != 4'(HOLD_CYCLES))));
  assign serve_ready = tile_waiting[serve_parity] & ~tile_started[serve_parity] & ~reading & ~status_hold;
  assign at_once = serving.skipped | serving.overflow | (serving.blobs == 8'd0);
  assign tile_at_once = serve_ready & at_once & (read_pipe == 2'b00);
  assign start_reading = serve_ready & ~at_once;
  assign read_last = read_index == read_blobs - 1'b1;
  assign blob_read = reading;
  assign blob_read_address = {read_parity, read_index[BLOB_ADDRESS_BITS-2:0]};
  assign tile_finish = tile_at_once | (read_pipe[1] & read_last_pipe[1]);

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      reading <= 1'b0;
      read_parity <= 1'b0;
      read_index <= '0;
      read_blobs <= '0;
      read_pipe <= 2'b00;
      read_last_pipe <= 2'b00;
      read_parity_pipe <= 2'b00;
      hold_count <= '0;
    end else begin
      if (start_reading | tile_at_once) begin
        hold_count <= '0;
      end else if (tile_waiting[serve_parity] & status_hold & (read_pipe == 2'b00)) begin
        hold_count <= hold_count + 1'b1;
      end
      if (start_reading) begin
        reading <= 1'b1;
        read_parity <= serve_parity;
        read_index <= '0;
        read_blobs <= serving.blobs;
      end else if (reading) begin
        read_index <= read_index + 1'b1;
        if (read_last) begin
          reading <= 1'b0;
        end
      end
      read_pipe <= {read_pipe[0], reading};
      read_last_pipe <= {read_last_pipe[0], reading & read_last};
      read_parity_pipe <= {read_parity_pipe[0], read_parity};
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // filter and records

  logic                 blob_class;
  logic [AREA_BITS-1:0] blob_area;
  logic [3:0]           blob_edges;
  logic                 blob_passes;
  logic                 blob_masked;
  logic                 offer;
  logic [63:0]          offer_data;
  logic                 fifo_full;
  logic                 accept;
  logic                 drop;

  assign blob_class = blob_read_data[46];
  assign blob_area = blob_read_data[45:35];
  assign blob_edges = blob_read_data[14:11];
  assign blob_passes = (blob_edges != 4'd0) | (blob_area >= (blob_class ? finishing.area_missing : finishing.area_extra));

  assign blob_masked = blob_class ? finishing.mask_missing : finishing.mask_extra;

  assign offer = (read_pipe[1] & blob_passes & ~blob_masked) | (tile_at_once & finishing.overflow & ~finishing.skipped);
  assign offer_data = read_pipe[1] ? blob_read_data
                    : {RECORD_OVERFLOW, finishing.frame, finishing.band, finishing.tile, 36'd0, finishing.shift_x,
                       finishing.shift_y, 1'b0};
  assign fifo_full = fifo_count == 4'(FIFO_DEPTH);
  assign accept = offer & ~fifo_full & ~status_valid;
  assign drop = offer & (fifo_full | status_valid);

  // ---------------------------------------------------------------------------------------------------------------
  // output FIFO, head at entry 0, and the waiting status behind it

  // verilator lint_off MULTIDRIVEN
  logic [63:0] fifo [FIFO_DEPTH];
  // verilator lint_on MULTIDRIVEN
  logic [63:0] status_record;
  logic        fifo_pop;
  logic        status_taken;
  logic [3:0]  fifo_count_popped;
  status_t     status_first;

  assign status_record = {RECORD_STATUS, status_first.frame, status_first.band, status_first.bands, status_first.sent,
                          status_first.dropped, status_first.overflow, status_first.skipped, 5'd0,
                          status_first.input_error};
  assign m_def_tvalid = (fifo_count != 4'd0) | status_valid;
  assign m_def_tdata = (fifo_count != 4'd0) ? fifo[0] : status_record;
  assign m_def_tlast = (fifo_count == 4'd0) & status_valid;
  assign fifo_pop = (fifo_count != 4'd0) & m_def_tready;
  assign status_taken = (fifo_count == 4'd0) & status_valid & m_def_tready;
  assign fifo_count_popped = fifo_count - {3'd0, fifo_pop};

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count_popped + {3'd0, accept};
    end
  end

  // FIFO entries, each on its own gate
  // An entry loads when a pop moves a valid entry down into it, or when it is the free place after the pop and a
  // record may be offered. accept is too deep for a gate enable, so the second term uses a shallow cover of it, and a
  // record that is then not accepted lands in a place that nobody reads.
  logic                  may_offer;
  logic                  may_accept;
  logic [FIFO_DEPTH-1:0] fifo_load;
  logic [FIFO_DEPTH-1:0] fifo_clk;

  assign may_offer = read_pipe[1] | ((tile_waiting != 2'b00) & ~reading & (read_pipe == 2'b00));
  assign may_accept = may_offer & ~status_valid;

  // m_def_tready arrives late in the cycle, so it only selects between two enables that come from registers: the
  // entry's load if the head pops, and its load if it does not.
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic load_if_popped;
    logic load_if_held;

    if (i == 0) begin : g_head
      assign load_if_popped = (fifo_count > 4'd1) | (may_accept & (fifo_count <= 4'd1));
    end else begin : g_rest
      assign load_if_popped = (fifo_count > 4'(i + 1)) | (may_accept & (fifo_count == 4'(i + 1)));
    end
    assign load_if_held = may_accept & (fifo_count == 4'(i));
    assign fifo_load[i] = m_def_tready ? load_if_popped : load_if_held;

    clock_gate u_fifo_gate (
      .clk        (clk),
      .enable     (fifo_load[i]),
      .test_enable(test_mode),
      .gated_clk  (fifo_clk[i])
    );

    if (i == FIFO_DEPTH - 1) begin : g_top
      always_ff @(posedge fifo_clk[i] or negedge reset_n) begin
        if (!reset_n) begin
          fifo[i] <= '0;
        end else begin
          fifo[i] <= offer_data;
        end
      end
    end else begin : g_below
      always_ff @(posedge fifo_clk[i] or negedge reset_n) begin
        if (!reset_n) begin
          fifo[i] <= '0;
        end else begin
          fifo[i] <= (fifo_count_popped == 4'(i)) ? offer_data : fifo[i+1];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // band status

  // A band ends with its tile 31. Its counts go into the first status if none waits, else they are merged into the
  // second, which becomes the first when the first has been taken.
  logic [SENT_BITS-1:0]       band_sent;
  logic [SENT_BITS-1:0]       band_dropped;
  logic [TILE_COUNT_BITS-1:0] band_overflow;
  logic [TILE_COUNT_BITS-1:0] band_skipped;
  logic                       band_end;
  status_t                    band_status;
  status_t                    status_second;
  logic                       second_valid;
  logic                       first_valid_after;
  logic                       second_valid_after;
  logic                       overflow_served;
  logic                       skip_served;

  assign overflow_served = tile_at_once & finishing.overflow & ~finishing.skipped;
  assign skip_served = tile_at_once & finishing.skipped;
  assign band_end = tile_finish & (finishing.tile == 5'd31);

  always_comb begin
    band_status.frame = finishing.frame;
    band_status.band = finishing.band;
    band_status.bands = BANDS_BITS'(1);
    band_status.sent = band_sent + SENT_BITS'(accept);
    band_status.dropped = band_dropped + SENT_BITS'(drop);
    band_status.overflow = band_overflow + TILE_COUNT_BITS'(overflow_served);
    band_status.skipped = band_skipped + TILE_COUNT_BITS'(skip_served);
    band_status.input_error = finishing.line_error;
  end

  assign first_valid_after = status_taken ? second_valid : status_valid;
  assign second_valid_after = status_taken ? 1'b0 : second_valid;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      band_sent <= '0;
      band_dropped <= '0;
      band_overflow <= '0;
      band_skipped <= '0;
      status_valid <= 1'b0;
      status_first <= '0;
      second_valid <= 1'b0;
      status_second <= '0;
    end else begin
      if (band_end) begin
        band_sent <= '0;
        band_dropped <= '0;
        band_overflow <= '0;
        band_skipped <= '0;
        end else begin
        band_sent <= band_status.sent;
        band_dropped <= band_status.dropped;
        band_overflow <= band_status.overflow;
        band_skipped <= band_status.skipped;
      end

      if (status_taken) begin
        status_first <= status_second;
      end
      status_valid <= first_valid_after;
      second_valid <= second_valid_after;

      if (band_end) begin
        if (!first_valid_after) begin
          status_first <= band_status;
          status_valid <= 1'b1;
        end else if (!second_valid_after) begin
          status_second <= band_status;
          second_valid <= 1'b1;
        end else begin
          status_second.frame <= band_status.frame;
          status_second.band <= band_status.band;
          status_second.bands <= (status_second.bands == '1) ? status_second.bands : status_second.bands + 1'b1;
          status_second.sent <= add_records(status_second.sent, band_status.sent);
          status_second.dropped <= add_records(status_second.dropped, band_status.dropped);
          status_second.overflow <= add_tiles(status_second.overflow, band_status.overflow);
          status_second.skipped <= add_tiles(status_second.skipped, band_status.skipped);
          status_second.input_error <= status_second.input_error | band_status.input_error;
        end
      end
    end
  end

  assign status_waiting = status_valid;

  // events, on the free-running clock so that a pulse ends even when the gate closes behind it
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      record_sent <= 1'b0;
      record_dropped <= 1'b0;
      tile_overflow_event <= 1'b0;
      tile_skipped_event <= 1'b0;
      band_done <= 1'b0;
    end else begin
      record_sent <= accept;
      record_dropped <= drop;
      tile_overflow_event <= overflow_served;
      tile_skipped_event <= skip_served;
      band_done <= band_end;
    end
  end

endmodule
