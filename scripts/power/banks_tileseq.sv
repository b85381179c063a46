// Register banks of tile_seq and tracker, and the read requests that tile_seq issues to the ring and the live banks

// band slots, one per live bank
bind tile_seq bank_activity #(.NAME("tile_seq.bank_info_0"), .FLOPS(51), .WIDTH(51)) u_activity_bank_info_0 (
  .clk(clk), .sample_clk(bank_info_clk[0]), .enable(bank_info_load[0]),
  .value(bank_info[0]));
bind tile_seq bank_activity #(.NAME("tile_seq.bank_info_1"), .FLOPS(51), .WIDTH(51)) u_activity_bank_info_1 (
  .clk(clk), .sample_clk(bank_info_clk[1]), .enable(bank_info_load[1]),
  .value(bank_info[1]));

// reference frame pairing
bind tile_seq bank_activity #(.NAME("tile_seq.frame"), .FLOPS(20), .WIDTH(20)) u_activity_frame (
  .clk(clk), .sample_clk(frame_clk), .enable(ref_frame_pop),
  .value({frames_popped, frame_base}));

// ring free line pipeline
bind tile_seq bank_activity #(.NAME("tile_seq.free_candidate"), .FLOPS(16), .WIDTH(16)) u_activity_free_candidate (
  .clk(clk), .sample_clk(free_candidate_clk), .enable(free_update),
  .value(free_candidate_1));
bind tile_seq bank_activity #(.NAME("tile_seq.free_target"), .FLOPS(16), .WIDTH(16)) u_activity_free_target (
  .clk(clk), .sample_clk(free_target_clk), .enable(free_update_1),
  .value(free_target));
bind tile_seq bank_activity #(.NAME("tile_seq.ring_free_line"), .FLOPS(16), .WIDTH(16)) u_activity_ring_free_line (
  .clk(clk), .sample_clk(ring_free_line_clk), .enable(ring_free_line_load),
  .value(ring_free_line));

// band start
bind tile_seq bank_activity #(.NAME("tile_seq.band_geometry"), .FLOPS(8), .WIDTH(8)) u_activity_band_geometry (
  .clk(clk), .sample_clk(band_geometry_clk), .enable(band_begin),
  .value({band_line, band_first, band_last}));
bind tile_seq bank_activity #(.NAME("tile_seq.band_center"), .FLOPS(8), .WIDTH(10)) u_activity_band_center (
  .clk(clk), .sample_clk(band_center_clk), .enable(band_center_load),
  .value({band_center_x, band_center_y}));

// search pass
bind tile_seq bank_activity #(.NAME("tile_seq.center"), .FLOPS(10), .WIDTH(10)) u_activity_center (
  .clk(clk), .sample_clk(center_clk), .enable(search_start),
  .value({center_x, center_y}));
bind tile_seq bank_activity #(.NAME("tile_seq.search_place"), .FLOPS(16), .WIDTH(16)) u_activity_search_place (
  .clk(clk), .sample_clk(search_place_clk), .enable(search_start),
  .value({search_tile, search_column}));
bind tile_seq bank_activity #(.NAME("tile_seq.search_rows"), .FLOPS(19), .WIDTH(19)) u_activity_search_rows (
  .clk(clk), .sample_clk(search_rows_clk), .enable(search_rows_load),
  .value({search_row, search_band_row, search_line}));

// shift queue, one bank per tile, the first with the first tile's center
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_0"), .FLOPS(18), .WIDTH(20)) u_activity_queue_shift_0 (
  .clk(clk), .sample_clk(queue_shift_clk[0]), .enable(queue_shift_load[0]),
  .value({queue_shift_x[0], queue_shift_y[0], first_center_x, first_center_y}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_1"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_1 (
  .clk(clk), .sample_clk(queue_shift_clk[1]), .enable(queue_shift_load[1]),
  .value({queue_shift_x[1], queue_shift_y[1]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_2"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_2 (
  .clk(clk), .sample_clk(queue_shift_clk[2]), .enable(queue_shift_load[2]),
  .value({queue_shift_x[2], queue_shift_y[2]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_3"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_3 (
  .clk(clk), .sample_clk(queue_shift_clk[3]), .enable(queue_shift_load[3]),
  .value({queue_shift_x[3], queue_shift_y[3]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_4"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_4 (
  .clk(clk), .sample_clk(queue_shift_clk[4]), .enable(queue_shift_load[4]),
  .value({queue_shift_x[4], queue_shift_y[4]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_5"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_5 (
  .clk(clk), .sample_clk(queue_shift_clk[5]), .enable(queue_shift_load[5]),
  .value({queue_shift_x[5], queue_shift_y[5]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_6"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_6 (
  .clk(clk), .sample_clk(queue_shift_clk[6]), .enable(queue_shift_load[6]),
  .value({queue_shift_x[6], queue_shift_y[6]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_7"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_7 (
  .clk(clk), .sample_clk(queue_shift_clk[7]), .enable(queue_shift_load[7]),
  .value({queue_shift_x[7], queue_shift_y[7]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_8"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_8 (
  .clk(clk), .sample_clk(queue_shift_clk[8]), .enable(queue_shift_load[8]),
  .value({queue_shift_x[8], queue_shift_y[8]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_9"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_9 (
  .clk(clk), .sample_clk(queue_shift_clk[9]), .enable(queue_shift_load[9]),
  .value({queue_shift_x[9], queue_shift_y[9]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_10"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_10 (
  .clk(clk), .sample_clk(queue_shift_clk[10]), .enable(queue_shift_load[10]),
  .value({queue_shift_x[10], queue_shift_y[10]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_11"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_11 (
  .clk(clk), .sample_clk(queue_shift_clk[11]), .enable(queue_shift_load[11]),
  .value({queue_shift_x[11], queue_shift_y[11]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_12"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_12 (
  .clk(clk), .sample_clk(queue_shift_clk[12]), .enable(queue_shift_load[12]),
  .value({queue_shift_x[12], queue_shift_y[12]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_13"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_13 (
  .clk(clk), .sample_clk(queue_shift_clk[13]), .enable(queue_shift_load[13]),
  .value({queue_shift_x[13], queue_shift_y[13]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_14"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_14 (
  .clk(clk), .sample_clk(queue_shift_clk[14]), .enable(queue_shift_load[14]),
  .value({queue_shift_x[14], queue_shift_y[14]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_15"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_15 (
  .clk(clk), .sample_clk(queue_shift_clk[15]), .enable(queue_shift_load[15]),
  .value({queue_shift_x[15], queue_shift_y[15]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_16"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_16 (
  .clk(clk), .sample_clk(queue_shift_clk[16]), .enable(queue_shift_load[16]),
  .value({queue_shift_x[16], queue_shift_y[16]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_17"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_17 (
  .clk(clk), .sample_clk(queue_shift_clk[17]), .enable(queue_shift_load[17]),
  .value({queue_shift_x[17], queue_shift_y[17]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_18"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_18 (
  .clk(clk), .sample_clk(queue_shift_clk[18]), .enable(queue_shift_load[18]),
  .value({queue_shift_x[18], queue_shift_y[18]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_19"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_19 (
  .clk(clk), .sample_clk(queue_shift_clk[19]), .enable(queue_shift_load[19]),
  .value({queue_shift_x[19], queue_shift_y[19]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_20"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_20 (
  .clk(clk), .sample_clk(queue_shift_clk[20]), .enable(queue_shift_load[20]),
  .value({queue_shift_x[20], queue_shift_y[20]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_21"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_21 (
  .clk(clk), .sample_clk(queue_shift_clk[21]), .enable(queue_shift_load[21]),
  .value({queue_shift_x[21], queue_shift_y[21]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_22"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_22 (
  .clk(clk), .sample_clk(queue_shift_clk[22]), .enable(queue_shift_load[22]),
  .value({queue_shift_x[22], queue_shift_y[22]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_23"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_23 (
  .clk(clk), .sample_clk(queue_shift_clk[23]), .enable(queue_shift_load[23]),
  .value({queue_shift_x[23], queue_shift_y[23]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_24"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_24 (
  .clk(clk), .sample_clk(queue_shift_clk[24]), .enable(queue_shift_load[24]),
  .value({queue_shift_x[24], queue_shift_y[24]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_25"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_25 (
  .clk(clk), .sample_clk(queue_shift_clk[25]), .enable(queue_shift_load[25]),
  .value({queue_shift_x[25], queue_shift_y[25]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_26"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_26 (
  .clk(clk), .sample_clk(queue_shift_clk[26]), .enable(queue_shift_load[26]),
  .value({queue_shift_x[26], queue_shift_y[26]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_27"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_27 (
  .clk(clk), .sample_clk(queue_shift_clk[27]), .enable(queue_shift_load[27]),
  .value({queue_shift_x[27], queue_shift_y[27]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_28"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_28 (
  .clk(clk), .sample_clk(queue_shift_clk[28]), .enable(queue_shift_load[28]),
  .value({queue_shift_x[28], queue_shift_y[28]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_29"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_29 (
  .clk(clk), .sample_clk(queue_shift_clk[29]), .enable(queue_shift_load[29]),
  .value({queue_shift_x[29], queue_shift_y[29]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_30"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_30 (
  .clk(clk), .sample_clk(queue_shift_clk[30]), .enable(queue_shift_load[30]),
  .value({queue_shift_x[30], queue_shift_y[30]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_31"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_31 (
  .clk(clk), .sample_clk(queue_shift_clk[31]), .enable(queue_shift_load[31]),
  .value({queue_shift_x[31], queue_shift_y[31]}));

// compare pass
bind tile_seq bank_activity #(.NAME("tile_seq.compare_load"), .FLOPS(21), .WIDTH(21)) u_activity_compare_load (
  .clk(clk), .sample_clk(compare_load_clk), .enable(compare_start),
  .value({compare_column, compare_shift_x, compare_shift_y}));
bind tile_seq bank_activity #(.NAME("tile_seq.compare_rows"), .FLOPS(19), .WIDTH(19)) u_activity_compare_rows (
  .clk(clk), .sample_clk(compare_rows_clk), .enable(compare_rows_load),
  .value({compare_row, compare_band_row, compare_line}));

// left on clk: read slot addresses, read pipeline and control
bind tile_seq bank_activity #(.NAME("tile_seq.ring_address"), .FLOPS(17), .WIDTH(17)) u_activity_ring_address (
  .clk(clk), .sample_clk(clk), .enable(search_continue | search_issue | prepare_compare),
  .value({ring_read_line, ring_read_column}));
bind tile_seq bank_activity #(.NAME("tile_seq.live_address"), .FLOPS(10), .WIDTH(10)) u_activity_live_address (
  .clk(clk), .sample_clk(clk), .enable(search_issue | prepare_compare),
  .value({live_read_address, live_read_half}));
bind tile_seq bank_activity #(.NAME("tile_seq.slot_tile"), .FLOPS(6), .WIDTH(6)) u_activity_slot_tile (
  .clk(clk), .sample_clk(clk), .enable(search_continue | search_issue | prepare_compare | prepare_token),
  .value({live_read_bank, slot_tile}));
bind tile_seq bank_activity #(.NAME("tile_seq.aligned"), .FLOPS(24), .WIDTH(24)) u_activity_aligned (
  .clk(clk), .sample_clk(clk), .enable((aligned_in != '0) | (aligned[0] != '0) | (aligned[1] != '0) | (aligned[2] != '0)),
  .value({aligned[0], aligned[1], aligned[2]}));
bind tile_seq bank_activity #(.NAME("tile_seq.control"), .FLOPS(35), .WIDTH(34)) u_activity_control (
  .clk(clk), .sample_clk(clk), .enable(1'b1),
  .value({bank_valid, bank_killed, oldest_bank, lines_ready, free_update_1, free_update_2, band_running,
          search_state, search_gap, tiles_searched, compare_state, compare_tile, compare_shift_ready,
          slot_search, slot_compare, slot_token, ring_read_valid, ring_read, live_read, slot_first, slot_last,
          slot_live}));

// tracker
bind tracker bank_activity #(.NAME("tracker.shift"), .FLOPS(16), .WIDTH(20)) u_activity_shift (
  .clk(clk), .sample_clk(shift_clk), .enable(best_valid),
  .value({shift_x, shift_y, next_center_x, next_center_y}));

// read requests, needed when a search slot or a compare slot that is taken presents them
bind tile_seq sram_activity #(.NAME("tile_seq.ring_read")) u_activity_ring_read (
  .clk(clk), .access(ring_read), .needed(ring_read & (slot_search | compare_ready)));
bind tile_seq sram_activity #(.NAME("tile_seq.live_read")) u_activity_live_read (
  .clk(clk), .access(live_read), .needed(live_read & (slot_search | compare_ready)));
