// Aligned compare of a tile: 3 x 3 dilate and erode of the shifted reference, extra and missing marks.
// Every compare read brings one reference window row, and from the third read of a tile on also the live row whose
// neighbourhood is the last three windows. Rows with marks, and the tile's last row, enter a 4-row FIFO toward the
// labeler with their row number, and empty rows are dropped there so that the labeler spends no cycle on them. A
// skipped or cut tile becomes a single end beat, and the tile information travels in a queue beside the FIFO. The
// runs of each pass are counted, so that tile_seq can end the pass of an overflow tile early.
module compare
  import elaenia_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_mode,

  // reads from tile_seq, aligned with the window and the live row
  output logic                   compare_ready,
  input  logic                   compare_window_valid,
  input  logic                   compare_live_valid,
  input  logic                   compare_first,
  input  logic                   compare_last,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [WINDOW_BITS-1:0] window_data,
  input  logic [WINDOW_BITS-1:0] window_known,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [TILE_SIZE-1:0]   live_row,
  input  logic                   tile_valid,
  input  tile_info_t             tile_info,
  output logic                   compare_overflow,
  output logic                   compare_pass,

  // marks toward the labeler
  output logic                   mark_valid,
  input  logic                   mark_ready,
  output logic [TILE_SIZE-1:0]   mark_extra,
  output logic [TILE_SIZE-1:0]   mark_missing,
  output logic [COORDINATE_BITS-1:0]    mark_row,
  output logic                   mark_first,
  output logic                   mark_last,
  output tile_info_t             mark_info
);

  localparam int FIFO_DEPTH = 4;
  localparam int FIFO_COUNT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam int RESERVED_BITS = $clog2(FIFO_DEPTH + READ_LATENCY + 1);
  localparam int INFO_DEPTH = 3;

  typedef struct packed {
    logic [TILE_SIZE-1:0] extra;
    logic [TILE_SIZE-1:0] missing;
    logic [COORDINATE_BITS-1:0]  row;
    logic                 first;
    logic                 last;
  } mark_entry_t;

  // clock gate
  logic active;
  logic gated_clk;
  logic skip_aligned;
  logic [FIFO_COUNT_BITS-1:0] fifo_count;

  assign active = tile_valid | compare_window_valid | compare_live_valid | skip_aligned | (fifo_count != '0);

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (active),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  // 3 x 3 neighbourhood
  // Window bit x + 1 is tile column x, so columns x - 1 to x + 1 are window bits x to x + 2. Unknown pixels count as
  // copper for the dilate and as bare for the erode.
  logic [TILE_SIZE-1:0] window_any;
  logic [TILE_SIZE-1:0] window_all;
  logic [TILE_SIZE-1:0] above_any;
  logic [TILE_SIZE-1:0] above_all;
  logic [TILE_SIZE-1:0] middle_any;
  logic [TILE_SIZE-1:0] middle_all;
  logic [TILE_SIZE-1:0] dilated;
  logic [TILE_SIZE-1:0] eroded;
  logic [TILE_SIZE-1:0] row_extra;
  logic [TILE_SIZE-1:0] row_missing;

  always_comb begin
    for (int x = 0; x < TILE_SIZE; x++) begin
      window_any[x] = |(window_data[x+:3] | ~window_known[x+:3]);
      window_all[x] = &(window_data[x+:3] & window_known[x+:3]);
    end
  end

  assign dilated = above_any | middle_any | window_any;
  assign eroded = above_all & middle_all & window_all;
  assign row_extra = live_row & ~dilated;
  assign row_missing = ~live_row & eroded;

  // rows of the tile
  logic [COORDINATE_BITS-1:0] row_count;
  logic                first_pending;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      above_any <= '0;
      above_all <= '0;
      middle_any <= '0;
      middle_all <= '0;
    end else if (compare_window_valid) begin
      above_any <= middle_any;
      above_all <= middle_all;
      middle_any <= window_any;
      middle_all <= window_all;
    end
  end

  // run count of the pass
  // An overflow tile is reported by one record, so once a pass has more than MAX_RUNS runs, compare_overflow tells
  // tile_seq to issue its last read next. The run starts of a row are counted in groups of eight columns at the edge
  // that pushes the row, and the groups are added to the pass's count at the next edge, which keeps both stages about
  // as deep as the mark path. A row with runs is pushed, so the gate is still open for that second edge. The flag
  // stays set until the next pass starts, and compare_pass toggles with every pass, as tile_seq's copy does at the
  // pass's first read, so that a flag seen after its pass has ended cannot end the next one.
  localparam int GROUP_COLUMNS = 8;
  localparam int GROUPS = 2 * TILE_SIZE / GROUP_COLUMNS;
  localparam int GROUP_RUN_BITS = $clog2(GROUP_COLUMNS / 2 + 1);
  localparam int ROW_RUN_BITS = $clog2(TILE_SIZE + 1);
  localparam int TILE_RUN_BITS = $clog2(MAX_RUNS + TILE_SIZE + 1);

  typedef logic [GROUPS-1:0][GROUP_RUN_BITS-1:0] group_runs_t;

  // run starts of each group of a row, extra copper in the low half
  function automatic group_runs_t count_groups(input logic [TILE_SIZE-1:0] extra,
                                               input logic [TILE_SIZE-1:0] missing);
    logic [2*TILE_SIZE-1:0]    starts;
    logic [GROUP_RUN_BITS-1:0] sums [GROUP_COLUMNS];
    group_runs_t               groups;
    starts = {missing & ~{missing[TILE_SIZE-2:0], 1'b0}, extra & ~{extra[TILE_SIZE-2:0], 1'b0}};
    for (int g = 0; g < GROUPS; g++) begin
      for (int x = 0; x < GROUP_COLUMNS; x++) begin
        sums[x] = GROUP_RUN_BITS'(starts[GROUP_COLUMNS*g+x]);
      end
      for (int width = GROUP_COLUMNS / 2; width > 0; width = width / 2) begin
        for (int i = 0; i < width; i++) begin
          sums[i] = sums[2*i] + sums[2*i+1];
        end
      end
      groups[g] = sums[0];
    end
    return groups;
  endfunction

  // runs of a row, by a balanced tree of its groups
  function automatic logic [ROW_RUN_BITS-1:0] count_row(input group_runs_t groups);
    logic [ROW_RUN_BITS-1:0] sums [GROUPS];
    for (int g = 0; g < GROUPS; g++) begin
      sums[g] = ROW_RUN_BITS'(groups[g]);
    end
    for (int width = GROUPS / 2; width > 0; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        sums[i] = sums[2*i] + sums[2*i+1];
      end
    end
    return sums[0];
  endfunction

  group_runs_t              group_runs;
  logic                     group_runs_valid;
  logic [TILE_RUN_BITS-1:0] tile_runs;
  logic [TILE_RUN_BITS-1:0] runs_total;

  assign runs_total = tile_runs + TILE_RUN_BITS'(count_row(group_runs));

  // group counts, loaded with live rows only
  logic group_clk;

  clock_gate u_group_gate (
    .clk        (clk),
    .enable     (compare_live_valid),
    .test_enable(test_mode),
    .gated_clk  (group_clk)
  );

  always_ff @(posedge group_clk or negedge reset_n) begin
    if (!reset_n) begin
      group_runs <= '0;
    end else begin
      group_runs <= count_groups(row_extra, row_missing);
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      group_runs_valid <= 1'b0;
      tile_runs <= '0;
      compare_overflow <= 1'b0;
      compare_pass <= 1'b0;
    end else begin
      group_runs_valid <= compare_live_valid;
      if (compare_window_valid & compare_first) begin
        tile_runs <= '0;
        compare_overflow <= 1'b0;
        compare_pass <= ~compare_pass;
      end else if (group_runs_valid & ~compare_overflow) begin
        tile_runs <= runs_total;
        compare_overflow <= runs_total > TILE_RUN_BITS'(MAX_RUNS);
      end
    end
  end

  // skipped and cut tiles
  // A skipped tile_valid takes a read slot, and its end beat is delayed like the data of a read, so that it follows
  // the rows of the reads issued before it. A cut names the tile that is still reading, a skipped tile the next one.
  logic [READ_LATENCY-1:0] skip_delay;
  logic [READ_LATENCY-1:0] skip_new_delay;
  logic                    skip_new_aligned;
  logic                    tile_cut;
  logic [1:0]              info_count;
  tile_info_t              info_queue [INFO_DEPTH];
  logic [4:0]              newest_tile;

  assign newest_tile = info_queue[info_count - 2'd1].tile;
  assign tile_cut = tile_valid & tile_info.skipped & (info_count != 2'd0) & (newest_tile == tile_info.tile);
  assign skip_aligned = skip_delay[READ_LATENCY-1];
  assign skip_new_aligned = skip_new_delay[READ_LATENCY-1];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      skip_delay <= '0;
      skip_new_delay <= '0;
    end else begin
      skip_delay <= {skip_delay[READ_LATENCY-2:0], tile_valid & tile_info.skipped};
      skip_new_delay <= {skip_new_delay[READ_LATENCY-2:0], ~tile_cut};
    end
  end

  // beats into the FIFO
  logic        row_push;
  logic        push;
  logic        pop;
  mark_entry_t push_entry;

  assign row_push = compare_live_valid & ((|row_extra) | (|row_missing) | compare_last);
  assign push = row_push | skip_aligned;
  assign pop = mark_valid & mark_ready;

  always_comb begin
    push_entry.extra = compare_live_valid ? row_extra : '0;
    push_entry.missing = compare_live_valid ? row_missing : '0;
    push_entry.row = row_count;
    push_entry.first = first_pending | (skip_aligned & skip_new_aligned);
    push_entry.last = skip_aligned | compare_last;
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      row_count <= '0;
      first_pending <= 1'b0;
    end else begin
      if (compare_window_valid & compare_first) begin
        row_count <= '0;
      end else if (compare_live_valid) begin
        row_count <= row_count + 1'b1;
      end
      if (compare_window_valid & compare_first) begin
        first_pending <= 1'b1;
      end else if (push) begin
        first_pending <= 1'b0;
      end
    end
  end

  // mark FIFO, head at entry 0
  // Entries 1 to 3 each have their own gate, open when the FIFO pops or when a row may go into that entry. Whether a
  // row is pushed is known too late for a gate enable, so a row that turns out empty is still written, past the last
  // valid entry, where nothing reads it. The head stays on the unit gate, because a gate of its own would take every
  // row and be open in nearly every cycle that the unit is.
  // verilator lint_off MULTIDRIVEN
  mark_entry_t fifo [FIFO_DEPTH];
  // verilator lint_on MULTIDRIVEN
  logic [FIFO_COUNT_BITS-1:0] fifo_count_popped;
  logic write_slot;

  assign fifo_count_popped = fifo_count - FIFO_COUNT_BITS'(pop);
  assign write_slot = compare_live_valid | skip_aligned;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      fifo[0] <= '0;
      fifo_count <= '0;
    end else begin
      if (push && fifo_count_popped == '0) begin
        fifo[0] <= push_entry;
      end else if (pop) begin
        fifo[0] <= fifo[1];
      end
      fifo_count <= fifo_count_popped + FIFO_COUNT_BITS'(push);
    end
  end

  for (genvar i = 1; i < FIFO_DEPTH; i++) begin : g_fifo_entry
    logic        fifo_entry_enable;
    logic        fifo_entry_clk;
    mark_entry_t entry_next;

    assign fifo_entry_enable = pop | (write_slot & (fifo_count == FIFO_COUNT_BITS'(i)));

    if (i < FIFO_DEPTH - 1) begin : g_shift
      assign entry_next = (pop & (fifo_count != FIFO_COUNT_BITS'(i + 1))) ? fifo[i+1] : push_entry;
    end else begin : g_tail
      assign entry_next = push_entry;
    end

    clock_gate u_fifo_entry_gate (
      .clk        (clk),
      .enable     (fifo_entry_enable),
      .test_enable(test_mode),
      .gated_clk  (fifo_entry_clk)
    );

    always_ff @(posedge fifo_entry_clk or negedge reset_n) begin
      if (!reset_n) begin
        fifo[i] <= '0;
      end else begin
        fifo[i] <= entry_next;
      end
    end
  end

  assign mark_valid = fifo_count != '0;
  assign mark_extra = fifo[0].extra;
  assign mark_missing = fifo[0].missing;
  assign mark_row = fifo[0].row;
  assign mark_first = fifo[0].first;
  assign mark_last = fifo[0].last;

  // tile information queue, head at entry 0
  logic       info_push;
  logic       info_pop;
  logic [1:0] info_count_popped;
  tile_info_t info_next [INFO_DEPTH];

  assign info_push = tile_valid & ~tile_cut;
  assign info_pop = pop & mark_last;
  assign info_count_popped = info_count - {1'b0, info_pop};

  always_comb begin
    for (int i = 0; i < INFO_DEPTH - 1; i++) begin
      info_next[i] = info_pop ? info_queue[i+1] : info_queue[i];
    end
    info_next[INFO_DEPTH-1] = info_queue[INFO_DEPTH-1];
    for (int i = 0; i < INFO_DEPTH; i++) begin
      if (info_push && info_count_popped == 2'(i)) begin
        info_next[i] = tile_info;
      end
      if (tile_cut && info_count_popped == 2'(i + 1)) begin
        info_next[i].skipped = 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < INFO_DEPTH; i++) begin
        info_queue[i] <= '0;
      end
      info_count <= '0;
    end else begin
      for (int i = 0; i < INFO_DEPTH; i++) begin
        info_queue[i] <= info_next[i];
      end
      info_count <= info_count_popped + {1'b0, info_push};
    end
  end

  assign mark_info = info_queue[0];

  // read pacing
  // tile_seq gives no strobe when it issues, so every cycle with compare_ready high is counted as a read in flight
  // until its data has arrived. A row then has a FIFO place whether or not it turns out empty.
  logic [READ_LATENCY-1:0] ready_history;
  logic [RESERVED_BITS-1:0] reserved;

  always_comb begin
    reserved = RESERVED_BITS'(fifo_count);
    for (int i = 0; i < READ_LATENCY; i++) begin
      reserved = reserved + RESERVED_BITS'(ready_history[i]);
    end
  end

  assign compare_ready = (reserved < RESERVED_BITS'(FIFO_DEPTH)) & (info_count < 2'(INFO_DEPTH));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ready_history <= '0;
    end else begin
      ready_history <= {ready_history[READ_LATENCY-2:0], compare_ready};
    end
  end

endmodule
