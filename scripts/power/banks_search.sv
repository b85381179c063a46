// Register banks of search_array, argmin and compare at SEARCH_RANGE = 2, each sampled on its own clock

// search_array banks
bind search_array bank_activity #(.NAME("search_array.window"), .FLOPS(180), .WIDTH(180)) u_activity_window (
  .clk       (clk),
  .sample_clk(window_clk),
  .enable    (window_enable),
  .value     ({window[0], window[1], window[2], window[3], window[4]})
);

bind search_array bank_activity #(.NAME("search_array.live"), .FLOPS(32), .WIDTH(32)) u_activity_live (
  .clk       (clk),
  .sample_clk(live_clk),
  .enable    (live_enable),
  .value     (live)
);

bind search_array bank_activity #(.NAME("search_array.difference"), .FLOPS(150), .WIDTH(150)) u_activity_difference (
  .clk       (clk),
  .sample_clk(difference_clk),
  .enable    (difference_enable),
  .value     ({g_lane[0].difference, g_lane[1].difference, g_lane[2].difference, g_lane[3].difference, g_lane[4].difference,
               g_lane[5].difference, g_lane[6].difference, g_lane[7].difference, g_lane[8].difference, g_lane[9].difference,
               g_lane[10].difference, g_lane[11].difference, g_lane[12].difference, g_lane[13].difference, g_lane[14].difference,
               g_lane[15].difference, g_lane[16].difference, g_lane[17].difference, g_lane[18].difference, g_lane[19].difference,
               g_lane[20].difference, g_lane[21].difference, g_lane[22].difference, g_lane[23].difference, g_lane[24].difference})
);

bind search_array bank_activity #(.NAME("search_array.total"), .FLOPS(275), .WIDTH(275)) u_activity_total (
  .clk       (clk),
  .sample_clk(total_clk),
  .enable    (total_enable),
  .value     ({g_lane[0].total, g_lane[1].total, g_lane[2].total, g_lane[3].total, g_lane[4].total,
               g_lane[5].total, g_lane[6].total, g_lane[7].total, g_lane[8].total, g_lane[9].total,
               g_lane[10].total, g_lane[11].total, g_lane[12].total, g_lane[13].total, g_lane[14].total,
               g_lane[15].total, g_lane[16].total, g_lane[17].total, g_lane[18].total, g_lane[19].total,
               g_lane[20].total, g_lane[21].total, g_lane[22].total, g_lane[23].total, g_lane[24].total})
);

// search_array stage control on the unit gate
bind search_array bank_activity #(.NAME("search_array.control"), .FLOPS(6), .WIDTH(6)) u_activity_control (
  .clk       (clk),
  .sample_clk(gated_clk),
  .enable    (search_active),
  .value     ({live_valid_1, first_1, last_1, live_valid_2, last_2, scores_valid})
);

// argmin banks
bind argmin bank_activity #(.NAME("argmin.level2"), .FLOPS(101), .WIDTH(133)) u_activity_level2 (
  .clk       (clk),
  .sample_clk(g_level[2].g_register.g_bank.result_clk),
  .enable    (g_level[2].g_register.g_bank.result_enable),
  .value     ({g_level[2].result[0], g_level[2].result[1], g_level[2].result[2], g_level[2].result[3],
               g_level[2].result[4], g_level[2].result[5], g_level[2].result[6]})
);

bind argmin bank_activity #(.NAME("argmin.level4"), .FLOPS(34), .WIDTH(38)) u_activity_level4 (
  .clk       (clk),
  .sample_clk(g_level[4].g_register.g_bank.result_clk),
  .enable    (g_level[4].g_register.g_bank.result_enable),
  .value     ({g_level[4].result[0], g_level[4].result[1]})
);

// argmin last stage and valid bits on the unit gate
bind argmin bank_activity #(.NAME("argmin.level5"), .FLOPS(6), .WIDTH(19)) u_activity_level5 (
  .clk       (clk),
  .sample_clk(gated_clk),
  .enable    (search_active & g_level[4].result_valid),
  .value     (g_level[5].result[0])
);

bind argmin bank_activity #(.NAME("argmin.valid"), .FLOPS(3), .WIDTH(3)) u_activity_valid (
  .clk       (clk),
  .sample_clk(gated_clk),
  .enable    (search_active),
  .value     ({g_level[2].result_valid, g_level[4].result_valid, g_level[5].result_valid})
);

// compare banks
bind compare bank_activity #(.NAME("compare.fifo_entry1"), .FLOPS(71), .WIDTH(71)) u_activity_fifo_entry1 (
  .clk       (clk),
  .sample_clk(g_fifo_entry[1].fifo_entry_clk),
  .enable    (g_fifo_entry[1].fifo_entry_enable),
  .value     (fifo[1])
);

bind compare bank_activity #(.NAME("compare.fifo_entry2"), .FLOPS(71), .WIDTH(71)) u_activity_fifo_entry2 (
  .clk       (clk),
  .sample_clk(g_fifo_entry[2].fifo_entry_clk),
  .enable    (g_fifo_entry[2].fifo_entry_enable),
  .value     (fifo[2])
);

bind compare bank_activity #(.NAME("compare.fifo_entry3"), .FLOPS(71), .WIDTH(71)) u_activity_fifo_entry3 (
  .clk       (clk),
  .sample_clk(g_fifo_entry[3].fifo_entry_clk),
  .enable    (g_fifo_entry[3].fifo_entry_enable),
  .value     (fifo[3])
);

// compare registers on the unit gate, with the enables they would have
bind compare bank_activity #(.NAME("compare.fifo_head"), .FLOPS(71), .WIDTH(71)) u_activity_fifo_head (
  .clk       (clk),
  .sample_clk(gated_clk),
  .enable    (active & (push | pop)),
  .value     (fifo[0])
);

bind compare bank_activity #(.NAME("compare.neighbourhood"), .FLOPS(128), .WIDTH(128)) u_activity_neighbourhood (
  .clk       (clk),
  .sample_clk(gated_clk),
  .enable    (active & compare_window_valid),
  .value     ({above_any, above_all, middle_any, middle_all})
);

bind compare bank_activity #(.NAME("compare.info"), .FLOPS(201), .WIDTH(201)) u_activity_info (
  .clk       (clk),
  .sample_clk(gated_clk),
  .enable    (active & (tile_valid | info_pop)),
  .value     ({info_queue[0], info_queue[1], info_queue[2]})
);

bind compare bank_activity #(.NAME("compare.control"), .FLOPS(11), .WIDTH(11)) u_activity_control (
  .clk       (clk),
  .sample_clk(gated_clk),
  .enable    (active),
  .value     ({row_count, first_pending, fifo_count, info_count})
);

// compare delay lines on clk
bind compare bank_activity #(.NAME("compare.delays"), .FLOPS(9), .WIDTH(9)) u_activity_delays (
  .clk       (clk),
  .sample_clk(clk),
  .enable    (1'b1),
  .value     ({skip_delay, skip_new_delay, ready_history})
);
