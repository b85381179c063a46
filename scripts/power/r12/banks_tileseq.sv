// Register banks of tile_seq and tracker, and the read requests that tile_seq issues to the ring and the live banks

// band slots, one per live bank
bind tile_seq bank_activity #(.NAME("tile_seq.bank_info_0"), .FLOPS(49), .WIDTH(49)) u_activity_bank_info_0 (
  .clk(clk), .sample_clk(clk),
  .enable(band_ready & ~band_ready_info.bank & ~(band_done & ~oldest_bank)),
  .value(bank_info[0]));
bind tile_seq bank_activity #(.NAME("tile_seq.bank_info_1"), .FLOPS(49), .WIDTH(49)) u_activity_bank_info_1 (
  .clk(clk), .sample_clk(clk),
  .enable(band_ready & band_ready_info.bank & ~(band_done & oldest_bank)),
  .value(bank_info[1]));

// reference frame pairing
bind tile_seq bank_activity #(.NAME("tile_seq.frame"), .FLOPS(20), .WIDTH(20)) u_activity_frame (
  .clk(clk), .sample_clk(clk),
  .enable(ref_frame_pop),
  .value({frames_popped, frame_base}));

// ring free line pipeline
bind tile_seq bank_activity #(.NAME("tile_seq.free_candidate"), .FLOPS(16), .WIDTH(16)) u_activity_free_candidate (
  .clk(clk), .sample_clk(clk),
  .enable(free_update),
  .value(free_candidate_1));
bind tile_seq bank_activity #(.NAME("tile_seq.free_target"), .FLOPS(16), .WIDTH(16)) u_activity_free_target (
  .clk(clk), .sample_clk(clk),
  .enable(free_update_1),
  .value(free_target));
bind tile_seq bank_activity #(.NAME("tile_seq.ring_free_line"), .FLOPS(16), .WIDTH(16)) u_activity_ring_free_line (
  .clk(clk), .sample_clk(clk),
  .enable(free_update_2 & ~free_advance[LINE_COUNT_BITS-1]),
  .value(ring_free_line));

// band start
bind tile_seq bank_activity #(.NAME("tile_seq.band_geometry"), .FLOPS(8), .WIDTH(8)) u_activity_band_geometry (
  .clk(clk), .sample_clk(clk),
  .enable(band_begin),
  .value({band_line, band_first, band_last}));
bind tile_seq bank_activity #(.NAME("tile_seq.band_center"), .FLOPS(10), .WIDTH(10)) u_activity_band_center (
  .clk(clk), .sample_clk(clk),
  .enable(((band_begin | skip_begin) & (oldest_band == '0)) | first_tile_compared),
  .value({band_center_x, band_center_y}));

// search pass
bind tile_seq bank_activity #(.NAME("tile_seq.search_start"), .FLOPS(26), .WIDTH(26)) u_activity_search_start (
  .clk(clk), .sample_clk(clk),
  .enable(band_begin | search_continue),
  .value({center_x, center_y, search_tile, search_column}));
bind tile_seq bank_activity #(.NAME("tile_seq.search_rows"), .FLOPS(19), .WIDTH(19)) u_activity_search_rows (
  .clk(clk), .sample_clk(clk),
  .enable(band_begin | search_issue | search_continue),
  .value({search_row, search_band_row, search_line}));
bind tile_seq bank_activity #(.NAME("tile_seq.first_center"), .FLOPS(10), .WIDTH(10)) u_activity_first_center (
  .clk(clk), .sample_clk(clk),
  .enable(search_store & (search_tile == '0)),
  .value({first_center_x, first_center_y}));

// shift queue, one bank per tile
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_0"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_0 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd0)),
  .value({queue_shift_x[0], queue_shift_y[0]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_1"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_1 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd1)),
  .value({queue_shift_x[1], queue_shift_y[1]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_2"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_2 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd2)),
  .value({queue_shift_x[2], queue_shift_y[2]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_3"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_3 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd3)),
  .value({queue_shift_x[3], queue_shift_y[3]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_4"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_4 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd4)),
  .value({queue_shift_x[4], queue_shift_y[4]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_5"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_5 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd5)),
  .value({queue_shift_x[5], queue_shift_y[5]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_6"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_6 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd6)),
  .value({queue_shift_x[6], queue_shift_y[6]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_7"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_7 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd7)),
  .value({queue_shift_x[7], queue_shift_y[7]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_8"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_8 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd8)),
  .value({queue_shift_x[8], queue_shift_y[8]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_9"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_9 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd9)),
  .value({queue_shift_x[9], queue_shift_y[9]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_10"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_10 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd10)),
  .value({queue_shift_x[10], queue_shift_y[10]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_11"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_11 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd11)),
  .value({queue_shift_x[11], queue_shift_y[11]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_12"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_12 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd12)),
  .value({queue_shift_x[12], queue_shift_y[12]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_13"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_13 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd13)),
  .value({queue_shift_x[13], queue_shift_y[13]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_14"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_14 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd14)),
  .value({queue_shift_x[14], queue_shift_y[14]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_15"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_15 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd15)),
  .value({queue_shift_x[15], queue_shift_y[15]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_16"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_16 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd16)),
  .value({queue_shift_x[16], queue_shift_y[16]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_17"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_17 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd17)),
  .value({queue_shift_x[17], queue_shift_y[17]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_18"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_18 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd18)),
  .value({queue_shift_x[18], queue_shift_y[18]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_19"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_19 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd19)),
  .value({queue_shift_x[19], queue_shift_y[19]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_20"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_20 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd20)),
  .value({queue_shift_x[20], queue_shift_y[20]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_21"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_21 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd21)),
  .value({queue_shift_x[21], queue_shift_y[21]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_22"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_22 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd22)),
  .value({queue_shift_x[22], queue_shift_y[22]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_23"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_23 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd23)),
  .value({queue_shift_x[23], queue_shift_y[23]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_24"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_24 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd24)),
  .value({queue_shift_x[24], queue_shift_y[24]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_25"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_25 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd25)),
  .value({queue_shift_x[25], queue_shift_y[25]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_26"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_26 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd26)),
  .value({queue_shift_x[26], queue_shift_y[26]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_27"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_27 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd27)),
  .value({queue_shift_x[27], queue_shift_y[27]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_28"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_28 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd28)),
  .value({queue_shift_x[28], queue_shift_y[28]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_29"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_29 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd29)),
  .value({queue_shift_x[29], queue_shift_y[29]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_30"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_30 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd30)),
  .value({queue_shift_x[30], queue_shift_y[30]}));
bind tile_seq bank_activity #(.NAME("tile_seq.queue_shift_31"), .FLOPS(10), .WIDTH(10)) u_activity_queue_shift_31 (
  .clk(clk), .sample_clk(clk), .enable(search_store & (search_tile == 5'd31)),
  .value({queue_shift_x[31], queue_shift_y[31]}));

// compare pass
bind tile_seq bank_activity #(.NAME("tile_seq.compare_load"), .FLOPS(21), .WIDTH(21)) u_activity_compare_load (
  .clk(clk), .sample_clk(clk),
  .enable(~band_begin & ~skip_begin & (compare_state == COMPARE_LOAD) & ~band_cut & compare_shift_ready),
  .value({compare_column, compare_shift_x, compare_shift_y}));
bind tile_seq bank_activity #(.NAME("tile_seq.compare_rows"), .FLOPS(19), .WIDTH(19)) u_activity_compare_rows (
  .clk(clk), .sample_clk(clk),
  .enable(~band_begin & ~skip_begin & (((compare_state == COMPARE_LOAD) & ~band_cut & compare_shift_ready)
                                       | ((compare_state == COMPARE_READ) & compare_accept))),
  .value({compare_row, compare_band_row, compare_line}));

// read slot addresses
bind tile_seq bank_activity #(.NAME("tile_seq.ring_address"), .FLOPS(17), .WIDTH(17)) u_activity_ring_address (
  .clk(clk), .sample_clk(clk),
  .enable(search_continue | search_issue | prepare_compare),
  .value({ring_read_line, ring_read_column}));
bind tile_seq bank_activity #(.NAME("tile_seq.live_address"), .FLOPS(10), .WIDTH(10)) u_activity_live_address (
  .clk(clk), .sample_clk(clk),
  .enable(search_issue | prepare_compare),
  .value({live_read_address, live_read_half}));
bind tile_seq bank_activity #(.NAME("tile_seq.slot_tile"), .FLOPS(6), .WIDTH(6)) u_activity_slot_tile (
  .clk(clk), .sample_clk(clk),
  .enable(search_continue | search_issue | prepare_compare | prepare_token),
  .value({live_read_bank, slot_tile}));

// read pipeline
bind tile_seq bank_activity #(.NAME("tile_seq.aligned"), .FLOPS(24), .WIDTH(24)) u_activity_aligned (
  .clk(clk), .sample_clk(clk),
  .enable((aligned_in != '0) | (aligned[0] != '0) | (aligned[1] != '0) | (aligned[2] != '0)),
  .value({aligned[0], aligned[1], aligned[2]}));

// registers that stay on clk, for their change share
bind tile_seq bank_activity #(.NAME("tile_seq.control"), .FLOPS(33), .WIDTH(33)) u_activity_control (
  .clk(clk), .sample_clk(clk),
  .enable(1'b1),
  .value({bank_valid, bank_killed, oldest_bank, lines_ready, free_update_1, free_update_2, band_running,
          search_state, search_gap, tiles_searched, compare_state, compare_tile, slot_search, slot_compare,
          slot_token, ring_read_valid, ring_read, live_read, slot_first, slot_last, slot_live}));

// tracker
bind tracker bank_activity #(.NAME("tracker.shift"), .FLOPS(16), .WIDTH(20)) u_activity_shift (
  .clk(clk), .sample_clk(clk),
  .enable(best_valid),
  .value({shift_x, shift_y, next_center_x, next_center_y}));

// read requests, needed when a search slot or a compare slot that is taken presents them
bind tile_seq sram_activity #(.NAME("tile_seq.ring_read")) u_activity_ring_read (
  .clk(clk), .access(ring_read), .needed(ring_read & (slot_search | compare_ready)));
bind tile_seq sram_activity #(.NAME("tile_seq.live_read")) u_activity_live_read (
  .clk(clk), .access(live_read), .needed(live_read & (slot_search | compare_ready)));
