// Register banks and SRAM ports of csr, pix_rx, ref_rx, ref_ring and live_buf, for the power analysis only

// csr event counters, one gate each
bind csr bank_activity #(.NAME("csr.counter_frames"), .FLOPS(32), .WIDTH(32)) u_activity_counter_frames (
  .clk(clk), .sample_clk(clk), .enable(counter_bank[0].counter_load), .value(counter[0]));
bind csr bank_activity #(.NAME("csr.counter_bands_done"), .FLOPS(32), .WIDTH(32)) u_activity_counter_bands_done (
  .clk(clk), .sample_clk(clk), .enable(counter_bank[1].counter_load), .value(counter[1]));
bind csr bank_activity #(.NAME("csr.counter_records_sent"), .FLOPS(32), .WIDTH(32)) u_activity_counter_records_sent (
  .clk(clk), .sample_clk(clk), .enable(counter_bank[2].counter_load), .value(counter[2]));
bind csr bank_activity #(.NAME("csr.counter_records_dropped"), .FLOPS(32), .WIDTH(32))
  u_activity_counter_records_dropped (
  .clk(clk), .sample_clk(clk), .enable(counter_bank[3].counter_load), .value(counter[3]));
bind csr bank_activity #(.NAME("csr.counter_tiles_overflow"), .FLOPS(32), .WIDTH(32))
  u_activity_counter_tiles_overflow (
  .clk(clk), .sample_clk(clk), .enable(counter_bank[4].counter_load), .value(counter[4]));
bind csr bank_activity #(.NAME("csr.counter_tiles_skipped"), .FLOPS(32), .WIDTH(32)) u_activity_counter_tiles_skipped (
  .clk(clk), .sample_clk(clk), .enable(counter_bank[5].counter_load), .value(counter[5]));
bind csr bank_activity #(.NAME("csr.counter_line_errors"), .FLOPS(32), .WIDTH(32)) u_activity_counter_line_errors (
  .clk(clk), .sample_clk(clk), .enable(counter_bank[6].counter_load), .value(counter[6]));

// csr registers on clk_ctl, not gated
bind csr bank_activity #(.NAME("csr.config"), .FLOPS(39), .WIDTH(39), .HALF(1'b1)) u_activity_config (
  .clk(clk), .sample_clk(clk_ctl),
  .enable(write_control | write_pixel_threshold | write_bands | write_area_extra | write_area_missing),
  .value({enable, pixel_threshold, bands, area_extra, area_missing, mask_extra, mask_missing}));
bind csr bank_activity #(.NAME("csr.read_data"), .FLOPS(34), .WIDTH(34), .HALF(1'b1)) u_activity_read_data (
  .clk(clk), .sample_clk(clk_ctl), .enable(read_fire), .value({s_csr_rdata, s_csr_rresp}));

// pix_rx: port register, position and the whole word, not gated
bind pix_rx bank_activity #(.NAME("pix_rx.beat_data"), .FLOPS(64), .WIDTH(64)) u_activity_beat_data (
  .clk(clk), .sample_clk(clk), .enable(s_pix_tvalid & s_pix_tready), .value(beat_data));
bind pix_rx bank_activity #(.NAME("pix_rx.position"), .FLOPS(18), .WIDTH(18)) u_activity_position (
  .clk(clk), .sample_clk(clk), .enable(receiving), .value({beat, line, band}));
bind pix_rx bank_activity #(.NAME("pix_rx.word_all"), .FLOPS(64), .WIDTH(64)) u_activity_word_all (
  .clk(clk), .sample_clk(clk), .enable(receiving), .value(word));
// pix_rx banks
bind pix_rx bank_activity #(.NAME("pix_rx.word_slot0"), .FLOPS(8), .WIDTH(8)) u_activity_word_slot0 (
  .clk(clk), .sample_clk(clk), .enable(word_slot[0].word_slot_load), .value(word[7:0]));
bind pix_rx bank_activity #(.NAME("pix_rx.word_slot1"), .FLOPS(8), .WIDTH(8)) u_activity_word_slot1 (
  .clk(clk), .sample_clk(clk), .enable(word_slot[1].word_slot_load), .value(word[15:8]));
bind pix_rx bank_activity #(.NAME("pix_rx.word_slot2"), .FLOPS(8), .WIDTH(8)) u_activity_word_slot2 (
  .clk(clk), .sample_clk(clk), .enable(word_slot[2].word_slot_load), .value(word[23:16]));
bind pix_rx bank_activity #(.NAME("pix_rx.word_slot3"), .FLOPS(8), .WIDTH(8)) u_activity_word_slot3 (
  .clk(clk), .sample_clk(clk), .enable(word_slot[3].word_slot_load), .value(word[31:24]));
bind pix_rx bank_activity #(.NAME("pix_rx.word_slot4"), .FLOPS(8), .WIDTH(8)) u_activity_word_slot4 (
  .clk(clk), .sample_clk(clk), .enable(word_slot[4].word_slot_load), .value(word[39:32]));
bind pix_rx bank_activity #(.NAME("pix_rx.word_slot5"), .FLOPS(8), .WIDTH(8)) u_activity_word_slot5 (
  .clk(clk), .sample_clk(clk), .enable(word_slot[5].word_slot_load), .value(word[47:40]));
bind pix_rx bank_activity #(.NAME("pix_rx.word_slot6"), .FLOPS(8), .WIDTH(8)) u_activity_word_slot6 (
  .clk(clk), .sample_clk(clk), .enable(word_slot[6].word_slot_load), .value(word[55:48]));
bind pix_rx bank_activity #(.NAME("pix_rx.word_slot7"), .FLOPS(8), .WIDTH(8)) u_activity_word_slot7 (
  .clk(clk), .sample_clk(clk), .enable(word_slot[7].word_slot_load), .value(word[63:56]));
bind pix_rx bank_activity #(.NAME("pix_rx.write_address"), .FLOPS(10), .WIDTH(10)) u_activity_write_address (
  .clk(clk), .sample_clk(clk), .enable(write_load),
  .value({live_write_bank, live_write_address}));
bind pix_rx bank_activity #(.NAME("pix_rx.frame"), .FLOPS(39), .WIDTH(39)) u_activity_frame (
  .clk(clk), .sample_clk(clk), .enable(frame_start), .value(frame_settings));
bind pix_rx bank_activity #(.NAME("pix_rx.band_info"), .FLOPS(51), .WIDTH(51)) u_activity_band_info (
  .clk(clk), .sample_clk(clk), .enable(band_end), .value(band_ready_info));

// ref_rx
bind ref_rx bank_activity #(.NAME("ref_rx.write"), .FLOPS(74), .WIDTH(74)) u_activity_write (
  .clk(clk), .sample_clk(clk), .enable(accept), .value({ring_write_odd, ring_write_address, ring_write_data}));
bind ref_rx bank_activity #(.NAME("ref_rx.line"), .FLOPS(16), .WIDTH(16)) u_activity_line (
  .clk(clk), .sample_clk(clk), .enable(line_end), .value(line));
bind ref_rx bank_activity #(.NAME("ref_rx.lines_written"), .FLOPS(16), .WIDTH(16)) u_activity_lines_written (
  .clk(clk), .sample_clk(clk), .enable(ring_write_line_end), .value(ref_lines_written));
bind ref_rx bank_activity #(.NAME("ref_rx.queue_entry0"), .FLOPS(16), .WIDTH(16)) u_activity_queue_entry0 (
  .clk(clk), .sample_clk(clk), .enable(queue_entry[0].queue_entry_load), .value(queue_base[0]));
bind ref_rx bank_activity #(.NAME("ref_rx.queue_entry1"), .FLOPS(16), .WIDTH(16)) u_activity_queue_entry1 (
  .clk(clk), .sample_clk(clk), .enable(queue_entry[1].queue_entry_load), .value(queue_base[1]));
bind ref_rx bank_activity #(.NAME("ref_rx.queue_entry2"), .FLOPS(16), .WIDTH(16)) u_activity_queue_entry2 (
  .clk(clk), .sample_clk(clk), .enable(queue_entry[2].queue_entry_load), .value(queue_base[2]));
bind ref_rx bank_activity #(.NAME("ref_rx.queue_entry3"), .FLOPS(16), .WIDTH(16)) u_activity_queue_entry3 (
  .clk(clk), .sample_clk(clk), .enable(queue_entry[3].queue_entry_load), .value(queue_base[3]));

// ref_ring capture banks, and the slot and window registers, not gated
bind ref_ring bank_activity #(.NAME("ref_ring.capture_even_low"), .FLOPS(32), .WIDTH(32)) u_activity_capture_even_low (
  .clk(clk), .sample_clk(clk),
  .enable(even_low_read_1),
  .value(even_beat[31:0]));
bind ref_ring bank_activity #(.NAME("ref_ring.capture_even_high"), .FLOPS(32), .WIDTH(32))
  u_activity_capture_even_high (
  .clk(clk), .sample_clk(clk),
  .enable(even_high_read_1),
  .value(even_beat[63:32]));
bind ref_ring bank_activity #(.NAME("ref_ring.capture_odd_low"), .FLOPS(32), .WIDTH(32)) u_activity_capture_odd_low (
  .clk(clk), .sample_clk(clk),
  .enable(odd_low_read_1),
  .value(odd_beat[31:0]));
bind ref_ring bank_activity #(.NAME("ref_ring.capture_odd_high"), .FLOPS(32), .WIDTH(32))
  u_activity_capture_odd_high (
  .clk(clk), .sample_clk(clk),
  .enable(odd_high_read_1),
  .value(odd_beat[63:32]));
bind ref_ring bank_activity #(.NAME("ref_ring.column_1"), .FLOPS(11), .WIDTH(11)) u_activity_column_1 (
  .clk(clk), .sample_clk(clk), .enable(read_request), .value(column_1));
bind ref_ring bank_activity #(.NAME("ref_ring.column_2"), .FLOPS(11), .WIDTH(11)) u_activity_column_2 (
  .clk(clk), .sample_clk(clk), .enable(read_1), .value(column_2));
bind ref_ring bank_activity #(.NAME("ref_ring.window"), .FLOPS(80), .WIDTH(80)) u_activity_window (
  .clk(clk), .sample_clk(clk), .enable(read_2 | (|window_known)), .value({window_data, window_known}));

// live_buf capture banks, and the row, not gated
// The row loads two cycles after a read, so the read's own share stands for it.
bind live_buf bank_activity #(.NAME("live_buf.capture0"), .FLOPS(64), .WIDTH(64)) u_activity_capture0 (
  .clk(clk), .sample_clk(clk), .enable(bank0_accessed), .value(captured0));
bind live_buf bank_activity #(.NAME("live_buf.capture1"), .FLOPS(64), .WIDTH(64)) u_activity_capture1 (
  .clk(clk), .sample_clk(clk), .enable(bank1_accessed), .value(captured1));
bind live_buf bank_activity #(.NAME("live_buf.live_row"), .FLOPS(32), .WIDTH(32)) u_activity_live_row (
  .clk(clk), .sample_clk(clk), .enable(live_read), .value(live_row));

// SRAM ports
// A ring read is needed when its slot is taken (every search slot, a compare slot only with compare_ready) and the
// bank holds part of the window: 36 bits for the search, 34 for the compare.
bind elaenia_aoi sram_activity #(.NAME("ref_ring.u_even_low.write")) u_sram_even_low_write (
  .clk(clk), .access(u_ref_ring.even_write), .needed(u_ref_ring.even_write));
bind elaenia_aoi sram_activity #(.NAME("ref_ring.u_even_high.write")) u_sram_even_high_write (
  .clk(clk), .access(u_ref_ring.even_write), .needed(u_ref_ring.even_write));
bind elaenia_aoi sram_activity #(.NAME("ref_ring.u_odd_low.write")) u_sram_odd_low_write (
  .clk(clk), .access(u_ref_ring.odd_write), .needed(u_ref_ring.odd_write));
bind elaenia_aoi sram_activity #(.NAME("ref_ring.u_odd_high.write")) u_sram_odd_high_write (
  .clk(clk), .access(u_ref_ring.odd_write), .needed(u_ref_ring.odd_write));
bind elaenia_aoi sram_activity #(.NAME("ref_ring.u_even_low.read")) u_sram_even_low_read (
  .clk(clk), .access(u_ref_ring.even_low_read),
  .needed(u_ref_ring.even_read & (u_tile_seq.slot_search | (u_tile_seq.slot_compare & compare_ready))
          & (u_ref_ring.ring_read_column[6] ? (u_ref_ring.ring_read_column[5:0] >= (u_tile_seq.slot_search ? 6'd29 : 6'd31))
                                            : ~u_ref_ring.ring_read_column[5])));
bind elaenia_aoi sram_activity #(.NAME("ref_ring.u_even_high.read")) u_sram_even_high_read (
  .clk(clk), .access(u_ref_ring.even_high_read),
  .needed(u_ref_ring.even_read & (u_tile_seq.slot_search | (u_tile_seq.slot_compare & compare_ready))
          & (~u_ref_ring.ring_read_column[6]
             | (u_ref_ring.ring_read_column[5:0] >= (u_tile_seq.slot_search ? 6'd61 : 6'd63)))));
bind elaenia_aoi sram_activity #(.NAME("ref_ring.u_odd_low.read")) u_sram_odd_low_read (
  .clk(clk), .access(u_ref_ring.odd_low_read),
  .needed(u_ref_ring.odd_read & (u_tile_seq.slot_search | (u_tile_seq.slot_compare & compare_ready))
          & (u_ref_ring.ring_read_column[6] ? ~u_ref_ring.ring_read_column[5]
                                            : (u_ref_ring.ring_read_column[5:0] >= (u_tile_seq.slot_search ? 6'd29 : 6'd31)))));
bind elaenia_aoi sram_activity #(.NAME("ref_ring.u_odd_high.read")) u_sram_odd_high_read (
  .clk(clk), .access(u_ref_ring.odd_high_read),
  .needed(u_ref_ring.odd_read & (u_tile_seq.slot_search | (u_tile_seq.slot_compare & compare_ready))
          & (u_ref_ring.ring_read_column[6]
             | (u_ref_ring.ring_read_column[5:0] >= (u_tile_seq.slot_search ? 6'd61 : 6'd63)))));
bind elaenia_aoi sram_activity #(.NAME("live_buf.u_bank0.write")) u_sram_bank0_write (
  .clk(clk), .access(u_live_buf.write_bank0), .needed(u_live_buf.write_bank0));
bind elaenia_aoi sram_activity #(.NAME("live_buf.u_bank1.write")) u_sram_bank1_write (
  .clk(clk), .access(u_live_buf.write_bank1), .needed(u_live_buf.write_bank1));
bind elaenia_aoi sram_activity #(.NAME("live_buf.u_bank0.read")) u_sram_bank0_read (
  .clk(clk), .access(u_live_buf.read_bank0 & ~u_live_buf.write_bank0),
  .needed(u_live_buf.read_bank0 & ~u_live_buf.write_bank0
          & (u_tile_seq.slot_search | (u_tile_seq.slot_compare & compare_ready))));
bind elaenia_aoi sram_activity #(.NAME("live_buf.u_bank1.read")) u_sram_bank1_read (
  .clk(clk), .access(u_live_buf.read_bank1 & ~u_live_buf.write_bank1),
  .needed(u_live_buf.read_bank1 & ~u_live_buf.write_bank1
          & (u_tile_seq.slot_search | (u_tile_seq.slot_compare & compare_ready))));
