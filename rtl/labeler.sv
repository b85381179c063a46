// Streaming labeler: 8-connected blobs of each mark class within a tile, one run per cycle.
// Runs are cut from each mark row, extra copper first. The runs of the row above that a run touches are found by
// counting that row's run ends and starts, and their blob slot labels are kept in registers. In the next stage a run
// opens a slot or merges every slot it touches into one, and the first run of a row also closes the slots that the
// row above did not continue. The writer puts one closed blob per cycle into the blob table at the next index of its
// tile's half, so the last blobs of a tile are written while the next tile is being labeled.
module labeler
  import elaenia_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         test_mode,

  // marks from compare
  input  logic                         mark_valid,
  output logic                         mark_ready,
  input  logic [TILE_SIZE-1:0]         mark_extra,
  input  logic [TILE_SIZE-1:0]         mark_missing,
  input  logic [COORDINATE_BITS-1:0]   mark_row,
  input  logic                         mark_first,
  input  logic                         mark_last,
  input  tile_info_t                   mark_info,

  // blob table
  output logic                         blob_write,
  output logic [BLOB_ADDRESS_BITS-1:0] blob_write_address,
  output logic [63:0]                  blob_write_data,

  // finished tiles
  output logic                         tile_done,
  output tile_info_t                   tile_done_info,
  output logic [7:0]                   tile_blobs,
  output logic                         tile_overflow,
  input  logic [1:0]                   half_free
);

  // A row of 32 pixels holds at most 16 runs of a class, and at most 16 blobs of a class touch two neighbouring rows,
  // so 16 slots and 16 run places per class are enough.
  localparam int SLOTS = TILE_SIZE / 2;
  localparam int LABEL_BITS = $clog2(SLOTS);
  localparam int COUNT_BITS = $clog2(SLOTS + 1);
  localparam int ROW_RUN_BITS = $clog2(TILE_SIZE + 1);
  localparam int TILE_RUN_BITS = $clog2(MAX_RUNS + 1);
  localparam int COORDINATE_MAX = TILE_SIZE - 1;
  localparam int CLASSES = 2;

  typedef struct packed {
    logic [AREA_BITS-1:0]       area;
    logic [COORDINATE_BITS-1:0] x_min;
    logic [COORDINATE_BITS-1:0] x_max;
    logic [COORDINATE_BITS-1:0] y_min;
    logic [COORDINATE_BITS-1:0] y_max;
  } blob_t;

  typedef enum logic [1:0] {
    TAIL_IDLE,
    TAIL_ENDING,
    TAIL_DRAINING
  } tail_state_t;

  function automatic logic [COORDINATE_BITS-1:0] column_index(input logic [TILE_SIZE-1:0] one_hot);
    logic [COORDINATE_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < TILE_SIZE; i++) begin
      if (one_hot[i]) begin
        index = index | COORDINATE_BITS'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [LABEL_BITS-1:0] slot_index(input logic [SLOTS-1:0] one_hot);
    logic [LABEL_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (one_hot[i]) begin
        index = index | LABEL_BITS'(i);
      end
    end
    return index;
  endfunction

  // lowest slot, by a prefix OR in log depth
  function automatic logic [SLOTS-1:0] lowest_slot(input logic [SLOTS-1:0] slots);
    logic [SLOTS-1:0] below;
    below = slots << 1;
    for (int step = 1; step < SLOTS; step = step * 2) begin
      below = below | (below << step);
    end
    return slots & ~below;
  endfunction

  // {at least two, at least one} of the slots, in log depth
  function automatic logic [1:0] slot_census(input logic [SLOTS-1:0] slots);
    logic [SLOTS-1:0] any;
    logic [SLOTS-1:0] many;
    any = slots;
    many = '0;
    for (int step = 1; step < SLOTS; step = step * 2) begin
      for (int i = 0; i + step < SLOTS; i = i + 2 * step) begin
        many[i] = many[i] | many[i+step] | (any[i] & any[i+step]);
        any[i] = any[i] | any[i+step];
      end
    end
    return {many[0], any[0]};
  endfunction

  // balanced adder tree over the 32 columns
  function automatic logic [ROW_RUN_BITS-1:0] count_columns(input logic [TILE_SIZE-1:0] columns);
    logic [1:0]           pairs [16];
    logic [2:0]           quads [8];
    logic [3:0]           octets [4];
    logic [4:0]           halves [2];
    for (int i = 0; i < 16; i++) begin
      pairs[i] = {1'b0, columns[2*i]} + {1'b0, columns[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = {1'b0, octets[2*i]} + {1'b0, octets[2*i+1]};
    end
    return {1'b0, halves[0]} + {1'b0, halves[1]};
  endfunction

  // a run starts where a mark follows a bare pixel, and ends where a bare pixel follows
  function automatic logic [TILE_SIZE-1:0] run_starts(input logic [TILE_SIZE-1:0] marks);
    return marks & ~{marks[TILE_SIZE-2:0], 1'b0};
  endfunction

  // bit x is set when any of bits 0 to x is, in log depth
  function automatic logic [TILE_SIZE-1:0] seen_so_far(input logic [TILE_SIZE-1:0] columns);
    logic [TILE_SIZE-1:0] seen;
    seen = columns;
    for (int step = 1; step < TILE_SIZE; step = step * 2) begin
      seen = seen | (seen << step);
    end
    return seen;
  endfunction

  function automatic logic [TILE_SIZE-1:0] run_ends(input logic [TILE_SIZE-1:0] marks);
    return marks & ~{1'b0, marks[TILE_SIZE-1:1]};
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // state shared by the stages

  // row register
  logic                       row_valid;
  logic [TILE_SIZE-1:0]       row_marks [CLASSES];
  logic                       row_extra_empty;
  logic [COORDINATE_BITS-1:0] row_y;
  logic                       row_last;
  logic                       row_start;
  logic                       row_adjacent;
  logic [ROW_RUN_BITS-1:0]    runs_left;
  logic [TILE_SIZE-1:0]       above_marks [CLASSES];
  logic [TILE_SIZE-1:0]       last_marks [CLASSES];

  // tile being read
  tile_info_t                 active_info;
  logic [TILE_RUN_BITS-1:0]   run_count;
  logic                       overflowed;
  logic                       seen_row;
  logic [COORDINATE_BITS-1:0] seen_y;

  // token register, between cutting and lookup
  logic                       token_valid;
  logic                       token_end;
  logic                       token_class;
  logic [COORDINATE_BITS-1:0] token_start;
  logic [COORDINATE_BITS-1:0] token_stop;
  logic [COORDINATE_BITS-1:0] token_y;
  logic                       token_row_start;
  logic                       token_adjacent;
  logic                       token_parity;
  logic [ROW_RUN_BITS-1:0]    token_first_touched;
  logic [ROW_RUN_BITS-1:0]    token_past_touched;
  logic                       token_stall;
  logic                       token_ready;

  // commit register, between lookup and update
  logic                       commit_run;
  logic                       commit_shift;
  logic                       commit_end;
  logic                       commit_class;
  logic [COORDINATE_BITS-1:0] commit_start;
  logic [COORDINATE_BITS-1:0] commit_stop;
  logic [COORDINATE_BITS-1:0] commit_y;
  logic                       commit_adjacent;
  logic                       commit_parity;
  logic                       commit_new;
  logic [SLOTS-1:0]           commit_mask;
  logic [SLOTS-1:0]           commit_target;

  // slot labels of the runs of the row above and of the current row, in run order from the left, and blob slots
  logic [LABEL_BITS-1:0]      previous_labels [CLASSES][SLOTS];
  logic [LABEL_BITS-1:0]      current_labels [CLASSES][SLOTS];
  logic [COUNT_BITS-1:0]      current_count [CLASSES];
  // Each slot has its own gated clock, so the array is written from one block per slot.
  // verilator lint_off MULTIDRIVEN
  blob_t                      slot_blob [CLASSES][SLOTS];
  // verilator lint_on MULTIDRIVEN
  logic [SLOTS-1:0]           slot_open [CLASSES];
  logic [SLOTS-1:0]           slot_pending [CLASSES];
  logic [SLOTS-1:0]           slot_in_row [CLASSES];
  logic [SLOTS-1:0]           slot_owner [CLASSES];

  // finished tile
  tail_state_t                tail_state;
  tile_info_t                 tail_info;
  logic                       tail_overflow;
  logic                       tail_discard;
  logic                       tail_parity;

  // writer
  logic [7:0]                 blob_count [2];
  logic                       write_class;
  logic [SLOTS-1:0]           write_slot;
  logic [SLOTS-1:0]           closing_now [CLASSES];
  logic [SLOTS-1:0]           write_candidates [CLASSES];

  // ---------------------------------------------------------------------------------------------------------------
  // input skid buffer

  typedef struct packed {
    logic [TILE_SIZE-1:0]       extra;
    logic [TILE_SIZE-1:0]       missing;
    logic [COORDINATE_BITS-1:0] row;
    logic                       first;
    logic                       last;
    tile_info_t                 info;
  } mark_beat_t;

  logic                       skid_valid;
  mark_beat_t                 skid_beat;
  mark_beat_t                 arriving_beat;
  logic                       beat_valid;
  mark_beat_t                 beat;

  assign arriving_beat.extra = mark_extra;
  assign arriving_beat.missing = mark_missing;
  assign arriving_beat.row = mark_row;
  assign arriving_beat.first = mark_first;
  assign arriving_beat.last = mark_last;
  assign arriving_beat.info = mark_info;

  // mark_ready comes straight from a register, so that no labeler state reaches the compare FIFO. A beat that the row
  // register cannot take waits in the skid register, and the row register takes from there first.
  assign mark_ready = ~skid_valid;
  assign beat_valid = skid_valid | mark_valid;
  assign beat = skid_valid ? skid_beat : arriving_beat;

  // ---------------------------------------------------------------------------------------------------------------
  // clock gate

  logic active;
  logic gated_clk;
  logic any_pending;

  assign any_pending = (slot_pending[0] != '0) | (slot_pending[1] != '0);
  assign active = mark_valid | skid_valid | row_valid | token_valid | commit_run | commit_shift | commit_end
                | any_pending | (tail_state != TAIL_IDLE) | tile_done | blob_write;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (active),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  // ---------------------------------------------------------------------------------------------------------------
  // run cutting

  logic                       run_class;
  logic [TILE_SIZE-1:0]       run_source;
  logic [TILE_SIZE-1:0]       run_lowest;
  logic [TILE_SIZE-1:0]       run_lowest_mask;
  logic [TILE_SIZE-1:0]       gap_seen;
  logic [TILE_SIZE-1:0]       source_seen;
  logic [TILE_SIZE-1:0]       end_seen;
  logic [TILE_SIZE-1:0]       before_window;
  logic [TILE_SIZE-1:0]       through_window;
  logic [TILE_SIZE-1:0]       run_stop_bit;
  logic [TILE_SIZE-1:0]       run_remaining;
  logic                       runs_available;
  logic                       at_limit;
  logic                       take_run;
  logic                       hit_limit;
  logic                       row_empty;
  logic                       issue_end;
  logic                       row_finishing;
  logic                       load_parity;
  logic                       half_ready;
  logic                       load;

  // lowest run of the first class that has one
  // The class comes from a flag kept beside the row register, which keeps the zero test of the extra marks off the
  // lookup path. The run ends below the first bare pixel above the first mark. Both are found by prefix ORs rather
  // than by adding the lowest bit, whose carry would ripple across the row.
  assign run_class = row_extra_empty;
  assign run_source = run_class ? row_marks[1] : row_marks[0];
  assign gap_seen = seen_so_far(source_seen & ~run_source);
  assign run_lowest_mask = run_source & ~gap_seen;
  assign run_lowest = run_starts(run_lowest_mask);
  assign run_stop_bit = run_ends(run_lowest_mask);
  assign run_remaining = run_source & gap_seen;

  // The runs of the row above that touch columns start - 1 to stop + 1 are those from the first one that does not
  // end left of these columns to the last one that starts among them, counted in run order from the left.
  assign source_seen = seen_so_far(run_source);
  assign end_seen = seen_so_far(run_ends(run_source));

  always_comb begin
    for (int x = 0; x < TILE_SIZE - 1; x++) begin
      before_window[x] = ~source_seen[x+1];
    end
    before_window[TILE_SIZE-1] = 1'b0;
    through_window[0] = 1'b1;
    through_window[1] = 1'b1;
    for (int x = 2; x < TILE_SIZE; x++) begin
      through_window[x] = ~end_seen[x-2];
    end
  end

  assign runs_available = row_valid & (runs_left != '0) & ~overflowed;
  assign at_limit = run_count == TILE_RUN_BITS'(MAX_RUNS);
  assign take_run = runs_available & ~at_limit & token_ready;
  assign hit_limit = runs_available & at_limit;
  assign row_empty = (runs_left == '0) | overflowed;
  assign issue_end = row_valid & row_last & row_empty & (tail_state == TAIL_IDLE) & token_ready;
  assign row_finishing = (take_run & (runs_left == ROW_RUN_BITS'(1)) & ~row_last) | issue_end
                       | (row_valid & ~row_last & row_empty);

  // A tile starts only in a free half. The half of a tile that is finishing is not free yet in the cycle of its
  // tile_done, because def_tx marks it busy one cycle later.
  assign load_parity = beat.info.tile[0];
  assign half_ready = half_free[load_parity] & ~(tile_done & (tile_done_info.tile[0] == load_parity));
  assign load = beat_valid & (~row_valid | row_finishing) & (~beat.first | half_ready);

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= beat_valid & ~load;
    end
  end

  // skid register, loaded with every beat that is taken
  logic skid_load;
  logic skid_clk;

  assign skid_load = mark_valid & mark_ready;

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(test_mode),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge reset_n) begin
    if (!reset_n) begin
      skid_beat <= '0;
    end else begin
      skid_beat <= arriving_beat;
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      row_valid <= 1'b0;
      row_marks[0] <= '0;
      row_marks[1] <= '0;
      row_extra_empty <= 1'b1;
      row_y <= '0;
      row_last <= 1'b0;
      row_start <= 1'b0;
      row_adjacent <= 1'b0;
      runs_left <= '0;
      above_marks[0] <= '0;
      above_marks[1] <= '0;
      last_marks[0] <= '0;
      last_marks[1] <= '0;
      active_info <= '0;
      run_count <= '0;
      overflowed <= 1'b0;
      seen_row <= 1'b0;
      seen_y <= '0;
    end else begin
      if (take_run) begin
        row_marks[run_class] <= run_remaining;
        row_extra_empty <= run_class | (run_remaining == '0);
        runs_left <= runs_left - 1'b1;
        row_start <= 1'b0;
      end
      if (load) begin
        row_valid <= 1'b1;
        row_marks[0] <= beat.extra;
        row_marks[1] <= beat.missing;
        row_extra_empty <= (beat.extra == '0);
        row_y <= beat.row;
        row_last <= beat.last;
        row_start <= 1'b1;
        row_adjacent <= ~beat.first & seen_row & (beat.row == seen_y + 1'b1);
        runs_left <= count_columns(run_starts(beat.extra)) + count_columns(run_starts(beat.missing));
        active_info <= beat.info;
        for (int d = 0; d < CLASSES; d++) begin
          above_marks[d] <= (~beat.first & seen_row & (beat.row == seen_y + 1'b1)) ? last_marks[d] : '0;
        end
        if ((beat.extra != '0) | (beat.missing != '0)) begin
          last_marks[0] <= beat.extra;
          last_marks[1] <= beat.missing;
        end
      end else if (row_finishing) begin
        row_valid <= 1'b0;
      end

      if (load & beat.first) begin
        run_count <= '0;
      end else if (take_run) begin
        run_count <= run_count + 1'b1;
      end

      if (load & beat.first) begin
        overflowed <= 1'b0;
      end else if (hit_limit) begin
        overflowed <= 1'b1;
      end

      if (load & ((beat.extra != '0) | (beat.missing != '0))) begin
        seen_row <= 1'b1;
        seen_y <= beat.row;
      end else if (load & beat.first) begin
        seen_row <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      token_valid <= 1'b0;
      token_end <= 1'b0;
      token_class <= 1'b0;
      token_start <= '0;
      token_stop <= '0;
      token_y <= '0;
      token_row_start <= 1'b0;
      token_adjacent <= 1'b0;
      token_parity <= 1'b0;
      token_first_touched <= '0;
      token_past_touched <= '0;
    end else begin
      if (take_run | issue_end) begin
        token_valid <= 1'b1;
        token_end <= issue_end;
        token_class <= run_class;
        token_start <= column_index(run_lowest);
        token_stop <= column_index(run_stop_bit);
        token_y <= row_y;
        token_row_start <= row_start;
        token_adjacent <= row_adjacent;
        token_parity <= active_info.tile[0];
        token_first_touched <= count_columns(run_ends(above_marks[run_class]) & before_window);
        token_past_touched <= count_columns(run_starts(above_marks[run_class]) & through_window);
      end else if (token_ready) begin
        token_valid <= 1'b0;
      end else if (token_stall) begin
        // the row change of a stalled first run goes ahead alone, so that the slots it closes can be written
        token_row_start <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // lookup against the row above

  // The update stage may still hold the row change or the last run of the row above, and its merge renames slots
  // that the label arrays still show under their old names. Both are forwarded here.
  logic                       lookup_current;
  logic [LABEL_BITS-1:0]      candidate_label [SLOTS];
  logic [SLOTS-1:0]           touch;
  logic [SLOTS-1:0]           touched_slots;
  logic                       same_class_commit;
  logic                       forward_touch;
  logic [COUNT_BITS-1:0]      append_index;
  logic [SLOTS-1:0]           lookup_mask;
  logic [1:0]                 available_census;
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0]                 merge_census;
  // verilator lint_on UNUSEDSIGNAL
  logic                       free_slot;
  logic [SLOTS-1:0]           closing_slots;
  logic                       lookup_new;

  // before the first run of a row has been committed, the row above is still in the current arrays
  assign lookup_current = token_row_start | commit_shift;
  assign same_class_commit = commit_run & (commit_class == token_class);
  assign append_index = commit_shift ? '0 : current_count[commit_class];

  always_comb begin
    touched_slots = '0;
    forward_touch = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      candidate_label[k] = lookup_current ? current_labels[token_class][k] : previous_labels[token_class][k];
      touch[k] = (ROW_RUN_BITS'(k) >= token_first_touched) & (ROW_RUN_BITS'(k) < token_past_touched);
      if (token_row_start && same_class_commit && append_index == COUNT_BITS'(k)) begin
        forward_touch = forward_touch | touch[k];
      end else if (touch[k]) begin
        touched_slots[candidate_label[k]] = 1'b1;
      end
    end
  end

  always_comb begin
    lookup_mask = touched_slots;
    if (same_class_commit & ((touched_slots & commit_mask) != '0)) begin
      lookup_mask = (touched_slots & ~commit_mask) | commit_target;
    end
    if (forward_touch) begin
      lookup_mask = lookup_mask | commit_target;
    end
  end

  // A slot that the update stage releases, or that the writer writes, may be taken again at once, one that the update
  // stage opens may not. Only whether a slot is free matters here, so the slots are counted rather than chosen. The
  // update stage opens one of the free slots and releases all but one of a merge, and the writer frees a slot of the
  // token's class whenever that class has a candidate.
  assign available_census = slot_census(~slot_open[token_class] & ~slot_pending[token_class]);
  assign merge_census = slot_census(commit_mask);
  assign free_slot = ((same_class_commit & commit_new) ? available_census[1] : available_census[0])
                   | (same_class_commit & merge_census[1])
                   | (write_candidates[token_class] != '0);
  assign lookup_new = token_first_touched >= token_past_touched;

  // With no free slot the run waits only while a slot is closed or closing, which the writer will free. Otherwise all
  // slots hold blobs of the two rows, and since at most 16 blobs of a class touch two rows, the run joins one of them.
  always_comb begin
    closing_slots = '0;
    if (commit_end) begin
      closing_slots = slot_open[token_class];
    end else if (commit_shift) begin
      closing_slots = slot_open[token_class] & ~(commit_adjacent ? slot_in_row[token_class] : '0);
    end
  end

  assign token_stall = token_valid & ~token_end & ~free_slot
                     & ((slot_pending[token_class] != '0) | (closing_slots != '0) | token_row_start);
  assign token_ready = ~token_valid | ~token_stall;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      commit_run <= 1'b0;
      commit_shift <= 1'b0;
      commit_end <= 1'b0;
    end else begin
      commit_run <= token_valid & ~token_end & ~token_stall;
      commit_shift <= token_valid & ~token_end & token_row_start;
      commit_end <= token_valid & token_end;
    end
  end

  // commit fields, read only after a valid token
  // commit_free is the slot that a new run will take, found a cycle early from the next slot state, so that the
  // slot gates can be enabled from registers.
  logic             commit_clk;
  logic [SLOTS-1:0] commit_free;
  logic [SLOTS-1:0] commit_free_next;

  clock_gate u_commit_gate (
    .clk        (clk),
    .enable     (token_valid),
    .test_enable(test_mode),
    .gated_clk  (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge reset_n) begin
    if (!reset_n) begin
      commit_class <= 1'b0;
      commit_start <= '0;
      commit_stop <= '0;
      commit_y <= '0;
      commit_adjacent <= 1'b0;
      commit_parity <= 1'b0;
      commit_new <= 1'b0;
      commit_mask <= '0;
      commit_free <= '0;
    end else begin
      commit_class <= token_class;
      commit_start <= token_start;
      commit_stop <= token_stop;
      commit_y <= token_y;
      commit_adjacent <= token_adjacent;
      commit_parity <= token_parity;
      commit_new <= lookup_new;
      commit_mask <= lookup_new ? '0 : lookup_mask;
      commit_free <= commit_free_next;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // merge of the touched slots

  blob_t                      merge_source [SLOTS];
  logic [AREA_BITS-1:0]       area_8 [8];
  logic [AREA_BITS-1:0]       area_4 [4];
  logic [AREA_BITS-1:0]       area_2 [2];
  logic [COORDINATE_BITS-1:0] x_min_8 [8];
  logic [COORDINATE_BITS-1:0] x_min_4 [4];
  logic [COORDINATE_BITS-1:0] x_min_2 [2];
  logic [COORDINATE_BITS-1:0] x_max_8 [8];
  logic [COORDINATE_BITS-1:0] x_max_4 [4];
  logic [COORDINATE_BITS-1:0] x_max_2 [2];
  logic [COORDINATE_BITS-1:0] y_min_8 [8];
  logic [COORDINATE_BITS-1:0] y_min_4 [4];
  logic [COORDINATE_BITS-1:0] y_min_2 [2];
  logic [COORDINATE_BITS-1:0] x_min_all;
  logic [COORDINATE_BITS-1:0] x_max_all;
  logic [COORDINATE_BITS-1:0] y_min_all;
  blob_t                      merged;

  function automatic logic [COORDINATE_BITS-1:0] minimum(input logic [COORDINATE_BITS-1:0] a,
                                                         input logic [COORDINATE_BITS-1:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [COORDINATE_BITS-1:0] maximum(input logic [COORDINATE_BITS-1:0] a,
                                                         input logic [COORDINATE_BITS-1:0] b);
    return (a > b) ? a : b;
  endfunction

  // slots outside the mask enter the trees as neutral values
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      if (commit_mask[j]) begin
        merge_source[j] = slot_blob[commit_class][j];
      end else begin
        merge_source[j].area = '0;
        merge_source[j].x_min = COORDINATE_BITS'(COORDINATE_MAX);
        merge_source[j].x_max = '0;
        merge_source[j].y_min = COORDINATE_BITS'(COORDINATE_MAX);
        merge_source[j].y_max = '0;
      end
    end
    for (int i = 0; i < 8; i++) begin
      area_8[i] = merge_source[2*i].area + merge_source[2*i+1].area;
      x_min_8[i] = minimum(merge_source[2*i].x_min, merge_source[2*i+1].x_min);
      x_max_8[i] = maximum(merge_source[2*i].x_max, merge_source[2*i+1].x_max);
      y_min_8[i] = minimum(merge_source[2*i].y_min, merge_source[2*i+1].y_min);
    end
    for (int i = 0; i < 4; i++) begin
      area_4[i] = area_8[2*i] + area_8[2*i+1];
      x_min_4[i] = minimum(x_min_8[2*i], x_min_8[2*i+1]);
      x_max_4[i] = maximum(x_max_8[2*i], x_max_8[2*i+1]);
      y_min_4[i] = minimum(y_min_8[2*i], y_min_8[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      area_2[i] = area_4[2*i] + area_4[2*i+1];
      x_min_2[i] = minimum(x_min_4[2*i], x_min_4[2*i+1]);
      x_max_2[i] = maximum(x_max_4[2*i], x_max_4[2*i+1]);
      y_min_2[i] = minimum(y_min_4[2*i], y_min_4[2*i+1]);
    end
    x_min_all = minimum(x_min_2[0], x_min_2[1]);
    x_max_all = maximum(x_max_2[0], x_max_2[1]);
    y_min_all = minimum(y_min_2[0], y_min_2[1]);
    merged.area = area_2[0] + area_2[1] + AREA_BITS'(commit_stop - commit_start) + 1'b1;
    merged.x_min = minimum(x_min_all, commit_start);
    merged.x_max = maximum(x_max_all, commit_stop);
    merged.y_min = minimum(y_min_all, commit_y);
    merged.y_max = commit_y;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // writer

  logic [SLOTS-1:0]           class_select [CLASSES];
  logic                       class_owner [CLASSES];
  blob_t                      class_blob [CLASSES];
  logic [3:0]                 class_edges [CLASSES];
  logic [7:0]                 blob_count_plus [2];
  logic                       write_valid;
  logic                       write_owner;
  blob_t                      write_blob;
  // verilator lint_off UNUSEDSIGNAL
  tile_info_t                 write_info;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]                 write_edges;

  // The writer takes closed slots and the slots that the update stage closes in this cycle. Those of the class being
  // labeled go first, since a new run of that class may be waiting for one.
  always_comb begin
    for (int d = 0; d < CLASSES; d++) begin
      closing_now[d] = '0;
      if (commit_end) begin
        closing_now[d] = tail_discard ? '0 : slot_open[d];
      end else if (commit_shift) begin
        closing_now[d] = slot_open[d] & ~(commit_adjacent ? slot_in_row[d] : '0);
      end
      write_candidates[d] = slot_pending[d] | closing_now[d];
    end
  end

  // Each class's lowest candidate, its owner, blob and edges are found side by side, and write_class, which waits for
  // the OR of the token class's candidates, only selects between the two results. The select is one-hot, with slot 0
  // standing in for a class without a candidate, so that a cycle without a write registers the same address and data
  // as a select by slot index would.
  always_comb begin
    for (int d = 0; d < CLASSES; d++) begin
      class_select[d] = lowest_slot(write_candidates[d]) | SLOTS'(write_candidates[d] == '0);
      class_owner[d] = (class_select[d] & slot_owner[d]) != '0;
      class_blob[d] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        class_blob[d] = class_blob[d] | (slot_blob[d][k] & {$bits(blob_t){class_select[d][k]}});
      end
      class_edges[d] = {class_blob[d].y_min == '0, class_blob[d].y_max == COORDINATE_BITS'(COORDINATE_MAX),
                        class_blob[d].x_min == '0, class_blob[d].x_max == COORDINATE_BITS'(COORDINATE_MAX)};
    end
  end

  assign write_class = (write_candidates[token_class] != '0) ? token_class : ~token_class;
  assign write_slot = lowest_slot(write_candidates[write_class]);
  assign write_valid = (write_candidates[0] != '0) | (write_candidates[1] != '0);
  assign write_blob = class_blob[write_class];
  assign write_owner = class_owner[write_class];
  assign write_info = ((tail_state != TAIL_IDLE) & (write_owner == tail_parity)) ? tail_info : active_info;
  assign write_edges = class_edges[write_class];

  assign blob_count_plus[0] = blob_count[0] + 1'b1;
  assign blob_count_plus[1] = blob_count[1] + 1'b1;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      blob_write <= 1'b0;
      blob_count[0] <= '0;
      blob_count[1] <= '0;
    end else begin
      blob_write <= write_valid;
      // Both counts are incremented ahead of the select, so that only the enable waits for write_owner.
      if (write_valid & ~write_owner) begin
        blob_count[0] <= blob_count_plus[0];
      end
      if (write_valid & write_owner) begin
        blob_count[1] <= blob_count_plus[1];
      end
      if (load & beat.first) begin
        blob_count[load_parity] <= '0;
      end
    end
  end

  // write address and data
  // write_valid is too deep for a gate enable. The gate opens whenever a slot is closed or closing, which covers it,
  // and the table reads address and data only with blob_write.
  logic write_load;
  logic write_clk;

  assign write_load = commit_end | commit_shift | any_pending;

  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_load),
    .test_enable(test_mode),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk or negedge reset_n) begin
    if (!reset_n) begin
      blob_write_address <= '0;
      blob_write_data <= '0;
    end else begin
      blob_write_address <= {write_owner, blob_count[write_owner][BLOB_ADDRESS_BITS-2:0]};
      blob_write_data <= {RECORD_BLOB, write_info.band_info.frame, write_info.band_info.band, write_info.tile,
                          write_class, write_blob.area, write_blob.x_min, write_blob.x_max, write_blob.y_min,
                          write_blob.y_max, write_edges, write_info.shift_x, write_info.shift_y, 1'b0};
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // update of runs and slots

  logic [LABEL_BITS-1:0]      previous_labels_next [CLASSES][SLOTS];
  logic [LABEL_BITS-1:0]      current_labels_next [CLASSES][SLOTS];
  logic [COUNT_BITS-1:0]      current_count_next [CLASSES];
  logic [LABEL_BITS-1:0]      commit_label;
  logic [SLOTS-1:0]           slot_open_next [CLASSES];
  logic [SLOTS-1:0]           slot_pending_next [CLASSES];
  logic [SLOTS-1:0]           slot_pending_kept [CLASSES];
  logic [SLOTS-1:0]           write_freed;
  logic [SLOTS-1:0]           slot_in_row_next [CLASSES];
  logic [SLOTS-1:0]           slot_owner_next [CLASSES];
  logic [SLOTS-1:0]           tail_owned [CLASSES];

  // A merge keeps its lowest slot, chosen here rather than in the lookup, which keeps the priority encoder off the
  // lookup path. A new run takes commit_free, the lowest free slot, which the lookup has made sure exists.
  assign commit_target = commit_new ? commit_free : lowest_slot(commit_mask);
  assign commit_label = slot_index(commit_target);
  assign tail_owned[0] = tail_parity ? slot_owner[0] : ~slot_owner[0];
  assign tail_owned[1] = tail_parity ? slot_owner[1] : ~slot_owner[1];

  // runs: merged slots are renamed, the row change moves the current row up, the run is appended
  always_comb begin
    for (int d = 0; d < CLASSES; d++) begin
      for (int k = 0; k < SLOTS; k++) begin
        previous_labels_next[d][k] = previous_labels[d][k];
        current_labels_next[d][k] = current_labels[d][k];
        if (commit_run && commit_class == d[0] && commit_mask[previous_labels[d][k]]) begin
          previous_labels_next[d][k] = commit_label;
        end
        if (commit_run && commit_class == d[0] && commit_mask[current_labels[d][k]]) begin
          current_labels_next[d][k] = commit_label;
        end
      end
      current_count_next[d] = current_count[d];
      if (commit_shift) begin
        for (int k = 0; k < SLOTS; k++) begin
          previous_labels_next[d][k] = current_labels_next[d][k];
        end
        current_count_next[d] = '0;
      end
      if (commit_run && commit_class == d[0]) begin
        current_labels_next[d][append_index[LABEL_BITS-1:0]] = commit_label;
        current_count_next[d] = append_index + 1'b1;
      end
      if (commit_end) begin
        current_count_next[d] = '0;
      end
    end
  end

  // slots: the writer frees one closed slot, the tile end closes or discards all, the row change closes the slots
  // that the row above did not continue, and the run opens or merges
  always_comb begin
    for (int d = 0; d < CLASSES; d++) begin
      slot_open_next[d] = slot_open[d];
      slot_pending_next[d] = slot_pending[d];
      slot_in_row_next[d] = slot_in_row[d];
      slot_owner_next[d] = slot_owner[d];

      if (commit_end) begin
        if (tail_discard) begin
          slot_pending_next[d] = slot_pending_next[d] & ~tail_owned[d];
        end
        slot_open_next[d] = '0;
        slot_in_row_next[d] = '0;
      end

      if (commit_shift) begin
        slot_open_next[d] = slot_open_next[d] & ~closing_now[d];
        slot_in_row_next[d] = '0;
      end

      slot_pending_next[d] = slot_pending_next[d] | closing_now[d];
      slot_pending_kept[d] = slot_pending_next[d];
      if (write_class == d[0]) begin
        slot_pending_next[d] = slot_pending_next[d] & ~write_slot;
      end

      if (commit_run && commit_class == d[0]) begin
        slot_open_next[d] = (slot_open_next[d] & ~commit_mask) | commit_target;
        slot_in_row_next[d] = (slot_in_row_next[d] & ~commit_mask) | commit_target;
        if (commit_new) begin
          slot_owner_next[d] = commit_parity ? (slot_owner[d] | commit_target) : (slot_owner[d] & ~commit_target);
        end
      end
    end
  end

  // lowest free slot of the token's class once this cycle's updates are in
  // The slot that the writer frees in the token's class is the lowest candidate of that class, and it is neither
  // open nor kept pending afterwards. Taking it from the candidates keeps write_class, which selects the whole
  // written blob, off this path.
  assign write_freed = lowest_slot(write_candidates[token_class]);
  assign commit_free_next = lowest_slot((~slot_open_next[token_class] & ~slot_pending_kept[token_class])
                                        | write_freed);

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int d = 0; d < CLASSES; d++) begin
        for (int k = 0; k < SLOTS; k++) begin
          previous_labels[d][k] <= '0;
          current_labels[d][k] <= '0;
        end
        current_count[d] <= '0;
        slot_open[d] <= '0;
        slot_pending[d] <= '0;
        slot_in_row[d] <= '0;
        slot_owner[d] <= '0;
      end
    end else begin
      for (int d = 0; d < CLASSES; d++) begin
        for (int k = 0; k < SLOTS; k++) begin
          previous_labels[d][k] <= previous_labels_next[d][k];
          current_labels[d][k] <= current_labels_next[d][k];
        end
        current_count[d] <= current_count_next[d];
        slot_open[d] <= slot_open_next[d];
        slot_pending[d] <= slot_pending_next[d];
        slot_in_row[d] <= slot_in_row_next[d];
        slot_owner[d] <= slot_owner_next[d];
      end
    end
  end

  // blob slots, one gate each
  // A new run writes the free slot that commit_free names. A merge writes the merged blob into every slot that it
  // joins, not only the one it keeps. The others are released in the same edge and are never read before a new run
  // writes them again, and the enable stays two gates deep.
  for (genvar d = 0; d < CLASSES; d++) begin : g_class
    for (genvar j = 0; j < SLOTS; j++) begin : g_slot
      logic slot_load;
      logic slot_clk;

      assign slot_load = commit_run & (commit_class == d[0]) & (commit_new ? commit_free[j] : commit_mask[j]);

      clock_gate u_slot_gate (
        .clk        (clk),
        .enable     (slot_load),
        .test_enable(test_mode),
        .gated_clk  (slot_clk)
      );

      always_ff @(posedge slot_clk or negedge reset_n) begin
        if (!reset_n) begin
          slot_blob[d][j] <= '0;
        end else begin
          slot_blob[d][j] <= merged;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // tile end and tile_done

  // The end token leaves the row register only when the tile before has been reported, and from then on the tail
  // registers keep the finishing tile until its last closed blob has been written.
  logic tail_busy;

  always_comb begin
    tail_busy = 1'b0;
    for (int d = 0; d < CLASSES; d++) begin
      tail_busy = tail_busy | ((slot_pending[d] & tail_owned[d]) != '0);
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      tail_state <= TAIL_IDLE;
      tile_done <= 1'b0;
    end else begin
      tile_done <= 1'b0;
      case (tail_state)
        TAIL_IDLE: begin
          if (issue_end) begin
            tail_state <= TAIL_ENDING;
          end
        end
        TAIL_ENDING: begin
          if (commit_end) begin
            tail_state <= TAIL_DRAINING;
          end
        end
        default: begin
          if (~tail_busy) begin
            tail_state <= TAIL_IDLE;
            tile_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // finishing tile
  // issue_end waits for token_ready, which is too deep for a gate enable. The gate opens while the last row waits
  // with nothing left to cut, so the tail registers may load the same tile a few times before issue_end. While the
  // tail is idle only def_tx reads them, in the cycle of tile_done, and a load at the end of that cycle is too late
  // to disturb it.
  logic tail_load;
  logic tail_clk;

  assign tail_load = (tail_state == TAIL_IDLE) & row_valid & row_last & row_empty;

  clock_gate u_tail_gate (
    .clk        (clk),
    .enable     (tail_load),
    .test_enable(test_mode),
    .gated_clk  (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge reset_n) begin
    if (!reset_n) begin
      tail_info <= '0;
      tail_overflow <= 1'b0;
      tail_discard <= 1'b0;
      tail_parity <= 1'b0;
    end else begin
      tail_info <= active_info;
      tail_overflow <= overflowed;
      tail_discard <= overflowed | active_info.skipped;
      tail_parity <= active_info.tile[0];
    end
  end

  assign tile_done_info = tail_info;
  assign tile_overflow = tail_overflow;
  assign tile_blobs = blob_count[tail_parity];

endmodule
