// Elaenia-AOI shared parameters, field layouts and types
package elaenia_pkg;

  // sizing
  localparam int SEARCH_RANGE = 2;
  localparam int LANES = (2 * SEARCH_RANGE + 1) * (2 * SEARCH_RANGE + 1);
  localparam int WINDOW_ROWS = 2 * SEARCH_RANGE + 1;
  localparam int WINDOW_BITS = 40;
  localparam int CENTER_LIMIT = 6;
  localparam int RING_MARGIN = CENTER_LIMIT + SEARCH_RANGE + 1;

  // frame geometry
  localparam int LINE_PIXELS = 1024;
  localparam int LINE_BEATS = 128;
  localparam int WORDS_PER_LINE = 16;
  localparam int REF_BEATS = 16;
  localparam int TILE_SIZE = 32;
  localparam int TILES_PER_BAND = 32;
  localparam int BAND_LINES = 32;
  localparam int RING_LINES = 64;
  localparam int MAX_BLOBS = 128;
  localparam int MAX_RUNS = 128;

  // shift and counter widths
  localparam int SHIFT_BITS = 5;
  localparam int LINE_COUNT_BITS = 16;
  localparam int SCORE_BITS = 11;
  localparam int AREA_BITS = 11;

  // record types, m_def_tdata[63:62]
  localparam logic [1:0] RECORD_BLOB = 2'd0;
  localparam logic [1:0] RECORD_OVERFLOW = 2'd1;
  localparam logic [1:0] RECORD_STATUS = 2'd2;

  // register offsets
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_PIXEL_THRESHOLD = 8'h08;
  localparam logic [7:0] REG_BANDS = 8'h0C;
  localparam logic [7:0] REG_AREA_EXTRA = 8'h10;
  localparam logic [7:0] REG_AREA_MISSING = 8'h14;
  localparam logic [7:0] REG_STATUS = 8'h18;
  localparam logic [7:0] REG_FRAMES = 8'h20;
  localparam logic [7:0] REG_BANDS_DONE = 8'h24;
  localparam logic [7:0] REG_RECORDS_SENT = 8'h28;
  localparam logic [7:0] REG_RECORDS_DROPPED = 8'h2C;
  localparam logic [7:0] REG_TILES_OVERFLOW = 8'h30;
  localparam logic [7:0] REG_TILES_SKIPPED = 8'h34;
  localparam logic [7:0] REG_LINE_ERRORS = 8'h38;

  // ID: bits 15:12 minor and 11:8 major revision
  localparam logic [31:0] ID_VALUE = 32'hAE1A_2100 | 32'(SEARCH_RANGE);

  // register reset values
  localparam logic [7:0] DEFAULT_PIXEL_THRESHOLD = 8'd128;
  localparam logic [5:0] DEFAULT_BANDS = 6'd32;
  localparam logic [10:0] DEFAULT_AREA_EXTRA = 11'd4;
  localparam logic [10:0] DEFAULT_AREA_MISSING = 11'd4;

  // configuration of one frame, latched by pix_rx at the frame's first beat
  typedef struct packed {
    logic        mask_missing;
    logic        mask_extra;
    logic        enable;
    logic [7:0]  pixel_threshold;
    logic [5:0]  bands;
    logic [10:0] area_extra;
    logic [10:0] area_missing;
  } frame_config_t;

  // what travels with each band from pix_rx to tile_seq and on
  typedef struct packed {
    frame_config_t config_data;
    logic [3:0]    frame;
    logic [5:0]    band;
    logic          bank;
    logic          line_error;
  } band_info_t;

  // what travels with each tile from tile_seq through compare and the labeler to def_tx
  typedef struct packed {
    band_info_t            band_info;
    logic [4:0]            tile;
    logic [SHIFT_BITS-1:0] shift_x;
    logic [SHIFT_BITS-1:0] shift_y;
    logic                  skipped;
  } tile_info_t;

  // fixed read latency of the live banks and the ring, request to registered data
  localparam int READ_LATENCY = 3;

  // marks and blobs: coordinates within a tile, blob table index {tile parity, blob}
  localparam int COORDINATE_BITS = $clog2(TILE_SIZE);
  localparam int BLOB_ADDRESS_BITS = 1 + $clog2(MAX_BLOBS);

endpackage
