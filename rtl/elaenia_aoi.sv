// Elaenia-AOI reference-compare defect classifier, top level
module elaenia_aoi
  import elaenia_pkg::*;
(
  // clock, resets, test
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // The chains are stitched after synthesis, so scan_in has no load in the RTL and scan_out is tied low.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  // live pixels
  input  logic [63:0] s_pix_tdata,
  input  logic        s_pix_tvalid,
  input  logic        s_pix_tlast,
  input  logic        s_pix_tuser,
  output logic        s_pix_tready,

  // reference
  input  logic [63:0] s_ref_tdata,
  input  logic        s_ref_tvalid,
  input  logic        s_ref_tlast,
  input  logic        s_ref_tuser,
  output logic        s_ref_tready,

  // defect records
  output logic [63:0] m_def_tdata,
  output logic        m_def_tvalid,
  output logic        m_def_tlast,
  input  logic        m_def_tready,

  // registers, on clk_ctl
  input  logic        s_csr_awvalid,
  output logic        s_csr_awready,
  input  logic [7:0]  s_csr_awaddr,
  input  logic        s_csr_wvalid,
  output logic        s_csr_wready,
  input  logic [31:0] s_csr_wdata,
  input  logic [3:0]  s_csr_wstrb,
  output logic        s_csr_bvalid,
  input  logic        s_csr_bready,
  output logic [1:0]  s_csr_bresp,
  input  logic        s_csr_arvalid,
  output logic        s_csr_arready,
  input  logic [7:0]  s_csr_araddr,
  output logic        s_csr_rvalid,
  input  logic        s_csr_rready,
  output logic [31:0] s_csr_rdata,
  output logic [1:0]  s_csr_rresp,

  // control phase
  output logic        ctl_phase
);

  assign scan_out = '0;

  // clocks and resets
  logic clk_ctl;
  logic core_reset_n;
  logic control_reset_n;
  logic csr_reset_n;

  clk_rst u_clk_rst (
    .clk         (clk),
    .rst_n       (rst_n),
    .ctl_rst_n   (ctl_rst_n),
    .test_mode   (test_mode),
    .clk_ctl     (clk_ctl),
    .ctl_phase   (ctl_phase),
    .core_reset_n   (core_reset_n),
    .control_reset_n(control_reset_n),
    .csr_reset_n    (csr_reset_n)
  );

  // live path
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
  logic          live_read;
  logic          live_read_bank;
  logic [8:0]    live_read_address;
  logic          live_read_half;
  logic [TILE_SIZE-1:0] live_row;
  logic          frame_event;
  logic [1:0]    pixel_line_errors;
  logic          frame_active;

  pix_rx u_pix_rx (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .test_mode         (test_mode),
    .s_pix_tdata       (s_pix_tdata),
    .s_pix_tvalid      (s_pix_tvalid),
    .s_pix_tlast       (s_pix_tlast),
    .s_pix_tuser       (s_pix_tuser),
    .s_pix_tready      (s_pix_tready),
    .frame_config      (frame_config),
    .live_write        (live_write),
    .live_write_bank   (live_write_bank),
    .live_write_address(live_write_address),
    .live_write_data   (live_write_data),
    .band_start        (band_start),
    .band_start_bank   (band_start_bank),
    .frame_closed      (frame_closed),
    .band_ready        (band_ready),
    .band_ready_info   (band_ready_info),
    .frame_event       (frame_event),
    .pixel_line_errors (pixel_line_errors),
    .frame_active      (frame_active)
  );

  live_buf u_live_buf (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .live_write        (live_write),
    .live_write_bank   (live_write_bank),
    .live_write_address(live_write_address),
    .live_write_data   (live_write_data),
    .live_read         (live_read),
    .live_read_bank    (live_read_bank),
    .live_read_address (live_read_address),
    .live_read_half    (live_read_half),
    .live_row          (live_row)
  );

  // reference path
  logic                       ring_write;
  logic                       ring_write_odd;
  logic [8:0]                 ring_write_address;
  logic [63:0]                ring_write_data;
  logic [LINE_COUNT_BITS-1:0] ref_lines_written;
  logic                       ref_frame_valid;
  logic [LINE_COUNT_BITS-1:0] ref_frame_base;
  logic                       ref_frame_pop;
  logic [LINE_COUNT_BITS-1:0] ring_free_line;
  logic                       ring_read_valid;
  logic                       ring_read;
  logic [5:0]                 ring_read_line;
  logic [10:0]                ring_read_column;
  logic [WINDOW_BITS-1:0]     window_data;
  logic [WINDOW_BITS-1:0]     window_known;
  logic [1:0]                 ref_line_errors;
  logic                       ref_frame_queued;

  ref_rx u_ref_rx (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .test_mode         (test_mode),
    .s_ref_tdata       (s_ref_tdata),
    .s_ref_tvalid      (s_ref_tvalid),
    .s_ref_tlast       (s_ref_tlast),
    .s_ref_tuser       (s_ref_tuser),
    .s_ref_tready      (s_ref_tready),
    .ring_write        (ring_write),
    .ring_write_odd    (ring_write_odd),
    .ring_write_address(ring_write_address),
    .ring_write_data   (ring_write_data),
    .ref_lines_written (ref_lines_written),
    .ref_frame_valid   (ref_frame_valid),
    .ref_frame_base    (ref_frame_base),
    .ref_frame_pop     (ref_frame_pop),
    .ring_free_line    (ring_free_line),
    .ref_line_errors   (ref_line_errors),
    .ref_frame_queued  (ref_frame_queued)
  );

  ref_ring u_ref_ring (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .ring_write        (ring_write),
    .ring_write_odd    (ring_write_odd),
    .ring_write_address(ring_write_address),
    .ring_write_data   (ring_write_data),
    .ring_read_valid   (ring_read_valid),
    .ring_read         (ring_read),
    .ring_read_line    (ring_read_line),
    .ring_read_column  (ring_read_column),
    .window_data       (window_data),
    .window_known      (window_known)
  );

  // tile sequencing, search and tracking
  logic                         search_window_valid;
  logic                         search_live_valid;
  logic                         search_first;
  logic                         search_last;
  logic                         search_active;
  logic [LANES*SCORE_BITS-1:0]  scores;
  logic                         scores_valid;
  logic                         best_valid;
  logic signed [3:0]            best_dx;
  logic signed [3:0]            best_dy;
  logic signed [SHIFT_BITS-1:0] center_x;
  logic signed [SHIFT_BITS-1:0] center_y;
  logic                         shift_valid;
  logic signed [SHIFT_BITS-1:0] shift_x;
  logic signed [SHIFT_BITS-1:0] shift_y;
  logic signed [SHIFT_BITS-1:0] next_center_x;
  logic signed [SHIFT_BITS-1:0] next_center_y;
  logic                         compare_ready;
  logic                         compare_window_valid;
  logic                         compare_live_valid;
  logic                         compare_first;
  logic                         compare_last;
  logic                         tile_valid;
  tile_info_t                   tile_info;
  logic                         compare_overflow;
  logic                         compare_pass;
  logic                         band_active;

  tile_seq u_tile_seq (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .test_mode           (test_mode),
    .band_start          (band_start),
    .band_start_bank     (band_start_bank),
    .frame_closed        (frame_closed),
    .band_ready          (band_ready),
    .band_ready_info     (band_ready_info),
    .ref_lines_written   (ref_lines_written),
    .ref_frame_valid     (ref_frame_valid),
    .ref_frame_base      (ref_frame_base),
    .ref_frame_pop       (ref_frame_pop),
    .ring_free_line      (ring_free_line),
    .ring_read_valid     (ring_read_valid),
    .ring_read           (ring_read),
    .ring_read_line      (ring_read_line),
    .ring_read_column    (ring_read_column),
    .live_read           (live_read),
    .live_read_bank      (live_read_bank),
    .live_read_address   (live_read_address),
    .live_read_half      (live_read_half),
    .search_window_valid (search_window_valid),
    .search_live_valid   (search_live_valid),
    .search_first        (search_first),
    .search_last         (search_last),
    .search_active       (search_active),
    .center_x            (center_x),
    .center_y            (center_y),
    .shift_valid         (shift_valid),
    .shift_x             (shift_x),
    .shift_y             (shift_y),
    .next_center_x       (next_center_x),
    .next_center_y       (next_center_y),
    .compare_ready       (compare_ready),
    .compare_window_valid(compare_window_valid),
    .compare_live_valid  (compare_live_valid),
    .compare_first       (compare_first),
    .compare_last        (compare_last),
    .tile_valid          (tile_valid),
    .tile_info           (tile_info),
    .compare_overflow    (compare_overflow),
    .compare_overflow_pass(compare_pass),
    .band_active         (band_active)
  );

  search_array u_search_array (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .test_mode          (test_mode),
    .search_active      (search_active),
    .search_window_valid(search_window_valid),
    .search_live_valid  (search_live_valid),
    .search_first       (search_first),
    .search_last        (search_last),
    .window_data        (window_data),
    .live_row           (live_row),
    .scores             (scores),
    .scores_valid       (scores_valid)
  );

  argmin u_argmin (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .test_mode    (test_mode),
    .search_active(search_active),
    .scores       (scores),
    .scores_valid (scores_valid),
    .best_valid   (best_valid),
    .best_dx      (best_dx),
    .best_dy      (best_dy)
  );

  tracker u_tracker (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .test_mode    (test_mode),
    .best_valid   (best_valid),
    .best_dx      (best_dx),
    .best_dy      (best_dy),
    .center_x     (center_x),
    .center_y     (center_y),
    .shift_valid  (shift_valid),
    .shift_x      (shift_x),
    .shift_y      (shift_y),
    .next_center_x(next_center_x),
    .next_center_y(next_center_y)
  );

  // compare, labeling and records
  logic                         mark_valid;
  logic                         mark_ready;
  logic [TILE_SIZE-1:0]         mark_extra;
  logic [TILE_SIZE-1:0]         mark_missing;
  logic [COORDINATE_BITS-1:0]   mark_row;
  logic                         mark_first;
  logic                         mark_last;
  tile_info_t                   mark_info;
  logic                         blob_write;
  logic [BLOB_ADDRESS_BITS-1:0] blob_write_address;
  logic [63:0]                  blob_write_data;
  logic                         tile_done;
  tile_info_t                   tile_done_info;
  logic [7:0]                   tile_blobs;
  logic                         tile_overflow;
  logic [1:0]                   half_free;
  logic                         blob_read;
  logic [BLOB_ADDRESS_BITS-1:0] blob_read_address;
  logic [63:0]                  blob_read_data;
  logic                         record_sent;
  logic                         record_dropped;
  logic                         tile_overflow_event;
  logic                         tile_skipped_event;
  logic                         band_done;
  logic                         status_waiting;

  compare u_compare (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .test_mode           (test_mode),
    .compare_ready       (compare_ready),
    .compare_window_valid(compare_window_valid),
    .compare_live_valid  (compare_live_valid),
    .compare_first       (compare_first),
    .compare_last        (compare_last),
    .window_data         (window_data),
    .window_known        (window_known),
    .live_row            (live_row),
    .tile_valid          (tile_valid),
    .tile_info           (tile_info),
    .compare_overflow    (compare_overflow),
    .compare_pass        (compare_pass),
    .mark_valid          (mark_valid),
    .mark_ready          (mark_ready),
    .mark_extra          (mark_extra),
    .mark_missing        (mark_missing),
    .mark_row            (mark_row),
    .mark_first          (mark_first),
    .mark_last           (mark_last),
    .mark_info           (mark_info)
  );

  labeler u_labeler (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .test_mode         (test_mode),
    .mark_valid        (mark_valid),
    .mark_ready        (mark_ready),
    .mark_extra        (mark_extra),
    .mark_missing      (mark_missing),
    .mark_row          (mark_row),
    .mark_first        (mark_first),
    .mark_last         (mark_last),
    .mark_info         (mark_info),
    .blob_write        (blob_write),
    .blob_write_address(blob_write_address),
    .blob_write_data   (blob_write_data),
    .tile_done         (tile_done),
    .tile_done_info    (tile_done_info),
    .tile_blobs        (tile_blobs),
    .tile_overflow     (tile_overflow),
    .half_free         (half_free)
  );

  blob_table u_blob_table (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .blob_write        (blob_write),
    .blob_write_address(blob_write_address),
    .blob_write_data   (blob_write_data),
    .blob_read         (blob_read),
    .blob_read_address (blob_read_address),
    .blob_read_data    (blob_read_data)
  );

  def_tx u_def_tx (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .test_mode          (test_mode),
    .tile_done          (tile_done),
    .tile_done_info     (tile_done_info),
    .tile_blobs         (tile_blobs),
    .tile_overflow      (tile_overflow),
    .half_free          (half_free),
    .blob_read          (blob_read),
    .blob_read_address  (blob_read_address),
    .blob_read_data     (blob_read_data),
    .m_def_tdata        (m_def_tdata),
    .m_def_tvalid       (m_def_tvalid),
    .m_def_tlast        (m_def_tlast),
    .m_def_tready       (m_def_tready),
    .record_sent        (record_sent),
    .record_dropped     (record_dropped),
    .tile_overflow_event(tile_overflow_event),
    .tile_skipped_event (tile_skipped_event),
    .band_done          (band_done),
    .status_waiting     (status_waiting)
  );

  // output held off by the sink, for STATUS
  logic output_held_cycle;

  assign output_held_cycle = m_def_tvalid & ~m_def_tready;

  // registers
  csr u_csr (
    .clk                (clk),
    .clk_ctl            (clk_ctl),
    .core_reset_n       (core_reset_n),
    .control_reset_n    (control_reset_n),
    .csr_reset_n        (csr_reset_n),
    .test_mode          (test_mode),
    .s_csr_awvalid      (s_csr_awvalid),
    .s_csr_awready      (s_csr_awready),
    .s_csr_awaddr       (s_csr_awaddr),
    .s_csr_wvalid       (s_csr_wvalid),
    .s_csr_wready       (s_csr_wready),
    .s_csr_wdata        (s_csr_wdata),
    .s_csr_wstrb        (s_csr_wstrb),
    .s_csr_bvalid       (s_csr_bvalid),
    .s_csr_bready       (s_csr_bready),
    .s_csr_bresp        (s_csr_bresp),
    .s_csr_arvalid      (s_csr_arvalid),
    .s_csr_arready      (s_csr_arready),
    .s_csr_araddr       (s_csr_araddr),
    .s_csr_rvalid       (s_csr_rvalid),
    .s_csr_rready       (s_csr_rready),
    .s_csr_rdata        (s_csr_rdata),
    .s_csr_rresp        (s_csr_rresp),
    .frame_config       (frame_config),
    .frame_event        (frame_event),
    .pixel_line_errors  (pixel_line_errors),
    .ref_line_errors    (ref_line_errors),
    .record_sent        (record_sent),
    .record_dropped     (record_dropped),
    .tile_overflow_event(tile_overflow_event),
    .tile_skipped_event (tile_skipped_event),
    .band_done          (band_done),
    .frame_active       (frame_active),
    .band_active        (band_active),
    .status_waiting     (status_waiting),
    .ref_frame_queued   (ref_frame_queued),
    .output_held_cycle  (output_held_cycle)
  );

endmodule
