// Bank activity of the labeler, def_tx and blob_table

// one counter per blob slot of the labeler
module labeler_slot_activity (
  input logic        clk,
  input logic        sample_clk,
  input logic [31:0] enable,
  input logic [30:0] slot_blob [2][16]
);
  for (genvar d = 0; d < 2; d++) begin : g_class
    for (genvar j = 0; j < 16; j++) begin : g_slot
      bank_activity #(.NAME($sformatf("labeler.slot_blob_%0d_%0d", d, j)), .FLOPS(31), .WIDTH(31)) u_activity (
        .clk       (clk),
        .sample_clk(sample_clk),
        .enable    (enable[16*d+j]),
        .value     (slot_blob[d][j])
      );
    end
  end
endmodule

// one counter per FIFO entry of def_tx
module def_tx_fifo_activity (
  input logic        clk,
  input logic        sample_clk,
  input logic [7:0]  enable,
  input logic [63:0] fifo [8]
);
  for (genvar i = 0; i < 8; i++) begin : g_entry
    bank_activity #(.NAME($sformatf("def_tx.fifo_%0d", i)), .FLOPS(64), .WIDTH(64)) u_activity (
      .clk       (clk),
      .sample_clk(sample_clk),
      .enable    (enable[i]),
      .value     (fifo[i])
    );
  end
endmodule

// one class of run labels of the labeler
module labeler_label_activity #(
  parameter string NAME = "labels"
) (
  input logic       clk,
  input logic       sample_clk,
  input logic       enable,
  input logic [3:0] previous [16],
  input logic [3:0] current [16],
  input logic [4:0] count
);
  logic [132:0] value;

  always_comb begin
    value[4:0] = count;
    for (int k = 0; k < 16; k++) begin
      value[5+4*k +: 4] = previous[k];
      value[69+4*k +: 4] = current[k];
    end
  end

  bank_activity #(.NAME(NAME), .FLOPS(133), .WIDTH(133)) u_activity (
    .clk(clk), .sample_clk(sample_clk), .enable(enable), .value(value));
endmodule

// labeler
bind labeler bank_activity #(.NAME("labeler.unit"), .FLOPS(2052), .WIDTH(1)) u_activity_unit (
  .clk(clk), .sample_clk(clk), .enable(active), .value(active));

bind labeler bank_activity #(.NAME("labeler.skid"), .FLOPS(138), .WIDTH(138)) u_activity_skid (
  .clk(clk), .sample_clk(clk), .enable(skid_load), .value(skid_beat));

bind labeler bank_activity #(.NAME("labeler.row"), .FLOPS(138), .WIDTH(138)) u_activity_row (
  .clk(clk), .sample_clk(gated_clk), .enable(active & load),
  .value({row_y, row_last, row_adjacent, active_info, above_marks[0], above_marks[1]}));

bind labeler bank_activity #(.NAME("labeler.row_runs"), .FLOPS(72), .WIDTH(72)) u_activity_row_runs (
  .clk(clk), .sample_clk(gated_clk), .enable(active & (load | take_run)),
  .value({row_marks[0], row_marks[1], row_extra_empty, runs_left, row_start}));

bind labeler bank_activity #(.NAME("labeler.last_marks"), .FLOPS(64), .WIDTH(64)) u_activity_last_marks (
  .clk(clk), .sample_clk(gated_clk), .enable(active & load & ((beat.extra != '0) | (beat.missing != '0))),
  .value({last_marks[0], last_marks[1]}));

bind labeler bank_activity #(.NAME("labeler.token"), .FLOPS(30), .WIDTH(30)) u_activity_token (
  .clk(clk), .sample_clk(gated_clk), .enable(active & (take_run | issue_end | (token_valid & token_stall))),
  .value({token_end, token_class, token_start, token_stop, token_y, token_row_start, token_adjacent, token_parity,
          token_first_touched, token_past_touched}));

bind labeler bank_activity #(.NAME("labeler.commit"), .FLOPS(51), .WIDTH(51)) u_activity_commit (
  .clk(clk), .sample_clk(clk), .enable(token_valid),
  .value({commit_class, commit_start, commit_stop, commit_y, commit_adjacent, commit_parity, commit_new,
          commit_mask, commit_free}));

bind labeler labeler_slot_activity u_activity_slot_blob (
  .clk(clk), .sample_clk(clk),
  .enable({g_class[1].g_slot[15].slot_load, g_class[1].g_slot[14].slot_load, g_class[1].g_slot[13].slot_load,
           g_class[1].g_slot[12].slot_load, g_class[1].g_slot[11].slot_load, g_class[1].g_slot[10].slot_load,
           g_class[1].g_slot[9].slot_load, g_class[1].g_slot[8].slot_load, g_class[1].g_slot[7].slot_load,
           g_class[1].g_slot[6].slot_load, g_class[1].g_slot[5].slot_load, g_class[1].g_slot[4].slot_load,
           g_class[1].g_slot[3].slot_load, g_class[1].g_slot[2].slot_load, g_class[1].g_slot[1].slot_load,
           g_class[1].g_slot[0].slot_load,
           g_class[0].g_slot[15].slot_load, g_class[0].g_slot[14].slot_load, g_class[0].g_slot[13].slot_load,
           g_class[0].g_slot[12].slot_load, g_class[0].g_slot[11].slot_load, g_class[0].g_slot[10].slot_load,
           g_class[0].g_slot[9].slot_load, g_class[0].g_slot[8].slot_load, g_class[0].g_slot[7].slot_load,
           g_class[0].g_slot[6].slot_load, g_class[0].g_slot[5].slot_load, g_class[0].g_slot[4].slot_load,
           g_class[0].g_slot[3].slot_load, g_class[0].g_slot[2].slot_load, g_class[0].g_slot[1].slot_load,
           g_class[0].g_slot[0].slot_load}),
  .slot_blob(slot_blob));

bind labeler bank_activity #(.NAME("labeler.slot_state_0"), .FLOPS(32), .WIDTH(32)) u_activity_slot_state_0 (
  .clk(clk), .sample_clk(gated_clk), .enable(active & ((commit_run & ~commit_class) | commit_shift | commit_end)),
  .value({slot_open[0], slot_in_row[0]}));

bind labeler bank_activity #(.NAME("labeler.slot_state_1"), .FLOPS(32), .WIDTH(32)) u_activity_slot_state_1 (
  .clk(clk), .sample_clk(gated_clk), .enable(active & ((commit_run & commit_class) | commit_shift | commit_end)),
  .value({slot_open[1], slot_in_row[1]}));

bind labeler bank_activity #(.NAME("labeler.slot_pending_0"), .FLOPS(16), .WIDTH(16)) u_activity_slot_pending_0 (
  .clk(clk), .sample_clk(gated_clk), .enable(active & (commit_end | commit_shift | (slot_pending[0] != '0))),
  .value(slot_pending[0]));

bind labeler bank_activity #(.NAME("labeler.slot_pending_1"), .FLOPS(16), .WIDTH(16)) u_activity_slot_pending_1 (
  .clk(clk), .sample_clk(gated_clk), .enable(active & (commit_end | commit_shift | (slot_pending[1] != '0))),
  .value(slot_pending[1]));

bind labeler bank_activity #(.NAME("labeler.slot_owner_0"), .FLOPS(16), .WIDTH(16)) u_activity_slot_owner_0 (
  .clk(clk), .sample_clk(gated_clk), .enable(active & commit_run & ~commit_class & commit_new),
  .value(slot_owner[0]));

bind labeler bank_activity #(.NAME("labeler.slot_owner_1"), .FLOPS(16), .WIDTH(16)) u_activity_slot_owner_1 (
  .clk(clk), .sample_clk(gated_clk), .enable(active & commit_run & commit_class & commit_new),
  .value(slot_owner[1]));

bind labeler labeler_label_activity #(.NAME("labeler.labels_0")) u_activity_labels_0 (
  .clk(clk), .sample_clk(gated_clk), .enable(active & ((commit_run & ~commit_class) | commit_shift | commit_end)),
  .previous(previous_labels[0]), .current(current_labels[0]), .count(current_count[0]));

bind labeler labeler_label_activity #(.NAME("labeler.labels_1")) u_activity_labels_1 (
  .clk(clk), .sample_clk(gated_clk), .enable(active & ((commit_run & commit_class) | commit_shift | commit_end)),
  .previous(previous_labels[1]), .current(current_labels[1]), .count(current_count[1]));

bind labeler bank_activity #(.NAME("labeler.write"), .FLOPS(69), .WIDTH(72)) u_activity_write (
  .clk(clk), .sample_clk(clk), .enable(write_load),
  .value({blob_write_address, blob_write_data}));

bind labeler bank_activity #(.NAME("labeler.blob_count"), .FLOPS(16), .WIDTH(16)) u_activity_blob_count (
  .clk(clk), .sample_clk(gated_clk), .enable(active & (write_valid | (load & beat.first))),
  .value({blob_count[0], blob_count[1]}));

bind labeler bank_activity #(.NAME("labeler.tail"), .FLOPS(69), .WIDTH(69)) u_activity_tail (
  .clk(clk), .sample_clk(clk), .enable(tail_load),
  .value({tail_info, tail_overflow, tail_discard, tail_parity}));


// a bank gate that opens while its unit's gate is closed would be an error of its enable
bind labeler bank_activity #(.NAME("labeler.outside_unit"), .FLOPS(0), .WIDTH(1)) u_activity_outside_unit (
  .clk(clk), .sample_clk(clk),
  .enable(~active & (skid_load | token_valid | write_load | tail_load | commit_run)),
  .value(1'b0));

// def_tx
bind def_tx bank_activity #(.NAME("def_tx.unit"), .FLOPS(826), .WIDTH(1)) u_activity_unit (
  .clk(clk), .sample_clk(clk), .enable(active), .value(active));

bind def_tx bank_activity #(.NAME("def_tx.tiles_0"), .FLOPS(60), .WIDTH(60)) u_activity_tiles_0 (
  .clk(clk), .sample_clk(clk), .enable(tiles_0_load), .value(tiles[0]));

bind def_tx bank_activity #(.NAME("def_tx.tiles_1"), .FLOPS(60), .WIDTH(60)) u_activity_tiles_1 (
  .clk(clk), .sample_clk(clk), .enable(tiles_1_load), .value(tiles[1]));

bind def_tx def_tx_fifo_activity u_activity_fifo (
  .clk(clk), .sample_clk(clk), .enable(fifo_load), .fifo(fifo));

bind def_tx bank_activity #(.NAME("def_tx.outside_unit"), .FLOPS(0), .WIDTH(1)) u_activity_outside_unit (
  .clk(clk), .sample_clk(clk), .enable(~active & (tiles_0_load | tiles_1_load | (fifo_load != '0))), .value(1'b0));

bind def_tx bank_activity #(.NAME("def_tx.band_counts"), .FLOPS(40), .WIDTH(40)) u_activity_band_counts (
  .clk(clk), .sample_clk(gated_clk),
  .enable(active & (read_pipe[1] | ((tile_waiting != 2'b00) & ~reading & (read_pipe == 2'b00)))),
  .value({band_sent, band_dropped, band_overflow, band_skipped}));

bind def_tx bank_activity #(.NAME("def_tx.status_first"), .FLOPS(57), .WIDTH(57)) u_activity_status_first (
  .clk(clk), .sample_clk(gated_clk), .enable(active & (status_taken | (band_end & ~first_valid_after))),
  .value(status_first));

bind def_tx bank_activity #(.NAME("def_tx.status_second"), .FLOPS(57), .WIDTH(57)) u_activity_status_second (
  .clk(clk), .sample_clk(gated_clk), .enable(active & band_end & first_valid_after), .value(status_second));

bind def_tx bank_activity #(.NAME("def_tx.read_start"), .FLOPS(9), .WIDTH(9)) u_activity_read_start (
  .clk(clk), .sample_clk(gated_clk), .enable(active & start_reading), .value({read_blobs, read_parity}));

bind def_tx bank_activity #(.NAME("def_tx.read_index"), .FLOPS(8), .WIDTH(8)) u_activity_read_index (
  .clk(clk), .sample_clk(gated_clk), .enable(active & (start_reading | reading)), .value(read_index));

// blob_table: the capture registers hold the port B data of a read, and load in the cycle after it
bind blob_table bank_activity #(.NAME("blob_table.capture"), .FLOPS(64), .WIDTH(64)) u_activity_capture (
  .clk(clk), .sample_clk(clk), .enable(read_pending), .value(blob_read_data));

// SRAM ports: a blob needs its write and its read only when it leaves as a record
bind elaenia_aoi sram_activity #(.NAME("blob_table.u_word_a.write")) u_activity_word_a_write (
  .clk(clk), .access(u_blob_table.u_word_a.write_memory_enable),
  .needed(u_def_tx.read_pipe[1] & u_def_tx.blob_passes & ~u_def_tx.blob_masked));

bind elaenia_aoi sram_activity #(.NAME("blob_table.u_word_a.read")) u_activity_word_a_read (
  .clk(clk), .access(u_blob_table.u_word_a.read_memory_enable),
  .needed(u_def_tx.read_pipe[1] & u_def_tx.blob_passes & ~u_def_tx.blob_masked));

bind elaenia_aoi sram_activity #(.NAME("blob_table.u_word_b.write")) u_activity_word_b_write (
  .clk(clk), .access(u_blob_table.u_word_b.write_memory_enable),
  .needed(u_def_tx.read_pipe[1] & u_def_tx.blob_passes & ~u_def_tx.blob_masked));

bind elaenia_aoi sram_activity #(.NAME("blob_table.u_word_b.read")) u_activity_word_b_read (
  .clk(clk), .access(u_blob_table.u_word_b.read_memory_enable),
  .needed(u_def_tx.read_pipe[1] & u_def_tx.blob_passes & ~u_def_tx.blob_masked));

// reads of the current filter: every blob of a tile that is read, against those that leave as records
bind elaenia_aoi sram_activity #(.NAME("blob_table.read_filtered")) u_activity_read_filtered (
  .clk(clk), .access(u_def_tx.read_pipe[1]), .needed(u_def_tx.read_pipe[1] & u_def_tx.blob_passes));
