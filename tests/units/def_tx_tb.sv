// Unit test of def_tx with the blob table: filter, record order, drops, band status and its merging
`timescale 1ns / 1ps

module def_tx_tb;
  import elaenia_pkg::*;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  logic                         blob_write = 1'b0;
  logic [BLOB_ADDRESS_BITS-1:0] blob_write_address = '0;
  logic [63:0]                  blob_write_data = '0;
  logic                         blob_read;
  logic [BLOB_ADDRESS_BITS-1:0] blob_read_address;
  logic [63:0]                  blob_read_data;
  logic                         tile_done = 1'b0;
  tile_info_t                   tile_done_info = '0;
  logic [7:0]                   tile_blobs = '0;
  logic                         tile_overflow = 1'b0;
  logic [1:0]                   half_free;
  logic [63:0]                  m_def_tdata;
  logic                         m_def_tvalid;
  logic                         m_def_tlast;
  logic                         m_def_tready = 1'b0;
  logic                         record_sent;
  logic                         record_dropped;
  logic                         tile_overflow_event;
  logic                         tile_skipped_event;
  logic                         band_done;
  logic                         status_waiting;

  blob_table u_table (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .blob_write        (blob_write),
    .blob_write_address(blob_write_address),
    .blob_write_data   (blob_write_data),
    .blob_read         (blob_read),
    .blob_read_address (blob_read_address),
    .blob_read_data    (blob_read_data)
  );

  def_tx dut (
    .clk                (clk),
    .reset_n            (reset_n),
    .test_mode          (1'b0),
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

  always #5 clk = ~clk;

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // bands and what they should report

  localparam int MAX_BANDS = 128;

  logic [63:0] passing [MAX_BANDS][$];
  int          band_overflow [MAX_BANDS];
  int          band_skipped [MAX_BANDS];
  bit          band_error [MAX_BANDS];
  int          band_sent [MAX_BANDS];
  int          next_record [MAX_BANDS];
  int          bands_made = 0;
  int          bands_covered = 0;
  int          status_count = 0;
  int          merged_count = 0;

  function automatic int band_of(input logic [3:0] frame, input logic [5:0] band);
    return int'(frame) * 8 + int'(band);
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // labeler model: fill a free half, then tile_done

  int write_gap_percent = 0;
  int max_blobs = 20;

  task automatic make_band(input int skip_percent, input int overflow_percent);
    int g = bands_made;
    tile_info_t info;
    logic [10:0] area_extra = 11'($urandom_range(1, 10));
    logic [10:0] area_missing = 11'($urandom_range(1, 10));
    bit line_error = $urandom_range(0, 3) == 0;
    bands_made++;
    passing[g].delete();
    band_overflow[g] = 0;
    band_skipped[g] = 0;
    band_error[g] = line_error;
    band_sent[g] = 0;
    next_record[g] = 0;
    for (int t = 0; t < 32; t++) begin
      int kind = $urandom_range(0, 99);
      int blobs = 0;
      bit overflow = 1'b0;
      logic parity = 1'(t);
      info = '0;
      info.band_info.frame = 4'(g / 8);
      info.band_info.band = 6'(g % 8);
      info.band_info.line_error = line_error;
      info.band_info.config_data.area_extra = area_extra;
      info.band_info.config_data.area_missing = area_missing;
      info.tile = 5'(t);
      info.shift_x = 5'($urandom);
      info.shift_y = 5'($urandom);
      if (kind < skip_percent) begin
        info.skipped = 1'b1;
        band_skipped[g]++;
      end else if (kind < skip_percent + overflow_percent) begin
        overflow = 1'b1;
        band_overflow[g]++;
        passing[g].push_back({RECORD_OVERFLOW, info.band_info.frame, info.band_info.band, info.tile, 36'd0,
                              info.shift_x, info.shift_y, 1'b0});
      end else begin
        blobs = ($urandom_range(0, 9) == 0) ? 128 : $urandom_range(0, max_blobs);
      end

      // the half must be free, and is not in the cycle of the tile_done that hands it over
      @(negedge clk);
      while (!half_free[parity]) begin
        @(negedge clk);
      end
      for (int i = 0; i < blobs; i++) begin
        logic        class_bit = 1'($urandom);
        logic [10:0] area = 11'($urandom_range(1, 14));
        logic [3:0]  edges = ($urandom_range(0, 4) == 0) ? 4'($urandom_range(1, 15)) : 4'd0;
        logic [63:0] record;
        record = {RECORD_BLOB, info.band_info.frame, info.band_info.band, info.tile, class_bit, area, 20'($urandom),
                  edges, info.shift_x, info.shift_y, 1'b0};
        while ($urandom_range(0, 99) < write_gap_percent) begin
          @(negedge clk);
        end
        blob_write = 1'b1;
        blob_write_address = {parity, 7'(i)};
        blob_write_data = record;
        if (edges != 0 || area >= (class_bit ? area_missing : area_extra)) begin
          passing[g].push_back(record);
        end
        @(negedge clk);
        blob_write = 1'b0;
        if (!half_free[parity]) begin
          fail("half taken while the labeler writes it");
        end
      end
      tile_done = 1'b1;
      tile_done_info = info;
      tile_blobs = 8'(blobs);
      tile_overflow = overflow;
      @(negedge clk);
      tile_done = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // output checks

  int    ready_percent = 100;
  bit    held_valid = 1'b0;
  logic [63:0] held_data;
  logic  held_last;
  int    sent_events = 0;
  int    dropped_events = 0;
  int    overflow_events = 0;
  int    skipped_events = 0;
  int    band_events = 0;
  int    records_out = 0;

  always @(negedge clk) begin
    m_def_tready = $urandom_range(0, 99) < ready_percent;
  end

  function automatic int saturate(input int value, input int bits);
    return (value >= (1 << bits)) ? (1 << bits) - 1 : value;
  endfunction

  task automatic check_status(input logic [63:0] record);
    int last = band_of(record[61:58], record[57:52]);
    int first = bands_covered;
    int sent = 0;
    int dropped = 0;
    int overflow = 0;
    int skipped = 0;
    bit error = 1'b0;
    status_count++;
    if (last < first || last >= bands_made) begin
      fail($sformatf("status for band %0d, next uncovered band is %0d", last, first));
      return;
    end
    for (int g = first; g <= last; g++) begin
      sent += band_sent[g];
      dropped += passing[g].size() - band_sent[g];
      overflow += band_overflow[g];
      skipped += band_skipped[g];
      error |= band_error[g];
    end
    if (last > first) begin
      merged_count++;
    end
    if (record[51:46] != 6'(saturate(last - first + 1, 6)) || record[45:33] != 13'(saturate(sent, 13))
        || record[32:20] != 13'(saturate(dropped, 13)) || record[19:13] != 7'(saturate(overflow, 7))
        || record[12:6] != 7'(saturate(skipped, 7)) || record[0] != error || record[5:1] != 5'd0) begin
      fail($sformatf("status %h for bands %0d to %0d: sent %0d dropped %0d overflow %0d skipped %0d error %0b",
                     record, first, last, sent, dropped, overflow, skipped, error));
    end
    bands_covered = last + 1;
  endtask

  always @(posedge clk) begin
    if (reset_n) begin
      sent_events += int'(record_sent);
      dropped_events += int'(record_dropped);
      overflow_events += int'(tile_overflow_event);
      skipped_events += int'(tile_skipped_event);
      band_events += int'(band_done);

      // AXI4-Stream: a valid beat stays, unchanged, until it is taken
      if (held_valid && (!m_def_tvalid || m_def_tdata != held_data || m_def_tlast != held_last)) begin
        fail("m_def_ beat changed before it was accepted");
      end
      held_valid = m_def_tvalid && !m_def_tready;
      held_data = m_def_tdata;
      held_last = m_def_tlast;

      if (m_def_tvalid && m_def_tready) begin
        if (m_def_tlast != (m_def_tdata[63:62] == RECORD_STATUS)) begin
          fail("tlast not on a status record");
        end
        if (m_def_tdata[63:62] == RECORD_STATUS) begin
          check_status(m_def_tdata);
        end else begin
          // records come in band order, each band's in table order with the dropped ones left out
          int g;
          g = band_of(m_def_tdata[61:58], m_def_tdata[57:52]);
          records_out++;
          // a band's records wait for no status: the status of every band before it has been sent
          if (g != bands_covered) begin
            fail($sformatf("record %h of band %0d, with %0d bands covered", m_def_tdata, g, bands_covered));
          end else begin
            while (next_record[g] < passing[g].size() && passing[g][next_record[g]] != m_def_tdata) begin
              next_record[g]++;
            end
            if (next_record[g] >= passing[g].size()) begin
              fail($sformatf("record %h not expected in band %0d, or out of order", m_def_tdata, g));
            end else begin
              next_record[g]++;
              band_sent[g]++;
            end
          end
        end
      end

      // the drop rule, against the state of the cycle before the event
      if (record_dropped && !(dropped_full_before || dropped_waiting_before)) begin
        fail("record dropped with room in the FIFO and no status waiting");
      end
    end
  end

  logic dropped_full_before = 1'b0;
  logic dropped_waiting_before = 1'b0;

  always @(posedge clk) begin
    dropped_full_before <= dut.fifo_count == 4'd8;
    dropped_waiting_before <= status_waiting;
  end

  task automatic drain();
    int guard = 0;
    ready_percent = 100;
    while ((bands_covered < bands_made || m_def_tvalid) && guard < 100000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 100000) begin
      fail($sformatf("bands %0d of %0d covered", bands_covered, bands_made));
    end
    repeat (4) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // runs

  initial begin : main
    int passing_total = 0;
    int overflow_total = 0;
    int skipped_total = 0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;

    // output always ready, no drops
    for (int b = 0; b < 4; b++) begin
      make_band(5, 5);
    end
    drain();
    if (dropped_events != 0) begin
      fail("records dropped with the output always ready");
    end
    $display("always ready: %0d records", records_out);

    // a slow output, drops and some merged statuses
    ready_percent = 10;
    write_gap_percent = 20;
    for (int b = 0; b < 6; b++) begin
      make_band(10, 5);
    end
    drain();
    $display("slow output: %0d records, %0d dropped", records_out, dropped_events);

    // quick bands against a trickle of ready: statuses taken while others end
    ready_percent = 2;
    for (int b = 0; b < 24; b++) begin
      make_band(85, 5);
    end
    drain();
    $display("quick bands: %0d status records, %0d merged", status_count, merged_count);

    // output held off for a long time while many bands end: statuses merge and their counts saturate
    ready_percent = 0;
    write_gap_percent = 0;
    max_blobs = 4;
    make_band(0, 0);
    for (int b = 0; b < 10; b++) begin
      make_band(0, 100);
    end
    for (int b = 0; b < 66; b++) begin
      make_band(100, 0);
    end
    repeat (200) @(posedge clk);
    drain();

    // events against the bands
    for (int g = 0; g < bands_made; g++) begin
      passing_total += passing[g].size();
      overflow_total += band_overflow[g];
      skipped_total += band_skipped[g];
    end
    if (sent_events != records_out || sent_events + dropped_events != passing_total) begin
      fail($sformatf("events: %0d sent, %0d dropped, %0d out, %0d passing", sent_events, dropped_events, records_out,
                     passing_total));
    end
    if (overflow_events != overflow_total || skipped_events != skipped_total || band_events != bands_made) begin
      fail($sformatf("events: %0d overflow, %0d skipped, %0d bands", overflow_events, skipped_events, band_events));
    end
    if (half_free != 2'b11 || status_waiting) begin
      fail("not idle at the end");
    end

    if (errors == 0) begin
      $display("def_tx: %0d bands, %0d status records (%0d merged), %0d records, %0d dropped", bands_made,
               status_count, merged_count, records_out, dropped_events);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin : watchdog
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
