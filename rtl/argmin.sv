// The argmin picks a tile's best shift from the lane scores in a tree of pairwise compares. The leaves
// are placed in the order of the tie-break (smallest |dx| + |dy|, then lowest dy, then lowest dx), so
// every node compares the scores alone and keeps its left input on a tie. The tree is registered after
// every second level, which gives three stages at R = 2 and R = 3 and four at R = 4.
module argmin
  import elaenia_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        test_mode,
  input  logic                        search_active,
  input  logic [LANES*SCORE_BITS-1:0] scores,
  input  logic                        scores_valid,
  output logic                        best_valid,
  output logic signed [3:0]           best_dx,
  output logic signed [3:0]           best_dy
);

  localparam int SPAN = 2 * SEARCH_RANGE + 1;
  localparam int LEVELS = $clog2(LANES);

  typedef struct packed {
    logic [SCORE_BITS-1:0] score;
    logic signed [3:0]     dy;
    logic signed [3:0]     dx;
  } candidate_t;

  function automatic int absolute(input int value);
    return (value < 0) ? -value : value;
  endfunction

  // tie-break order of a lane, lower wins
  function automatic int lane_key(input int lane);
    int dy;
    int dx;
    dy = lane / SPAN - SEARCH_RANGE;
    dx = lane % SPAN - SEARCH_RANGE;
    return ((absolute(dx) + absolute(dy)) * SPAN + dy + SEARCH_RANGE) * SPAN + dx + SEARCH_RANGE;
  endfunction

  function automatic int ranked_lane(input int rank);
    int lane_found;
    lane_found = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      int lower;
      lower = 0;
      for (int other = 0; other < LANES; other++) begin
        if (lane_key(other) < lane_key(lane)) begin
          lower++;
        end
      end
      if (lower == rank) begin
        lane_found = lane;
      end
    end
    return lane_found;
  endfunction

  function automatic int level_nodes(input int level);
    int nodes;
    nodes = LANES;
    for (int l = 0; l < level; l++) begin
      nodes = (nodes + 1) / 2;
    end
    return nodes;
  endfunction

  function automatic bit level_registered(input int level);
    return (level % 2 == 0) || (level == LEVELS);
  endfunction

  // unit gate, now for the valid bits and the last stage
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (search_active),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  // leaves in tie-break order
  candidate_t leaf [LANES];

  for (genvar rank = 0; rank < LANES; rank++) begin : g_leaf
    localparam int LANE = ranked_lane(rank);
    assign leaf[rank].score = scores[LANE*SCORE_BITS +: SCORE_BITS];
    assign leaf[rank].dy = 4'(LANE / SPAN - SEARCH_RANGE);
    assign leaf[rank].dx = 4'(LANE % SPAN - SEARCH_RANGE);
  end

  // compare tree
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int INPUTS = level_nodes(level - 1);
    localparam int NODES = level_nodes(level);

    candidate_t source [INPUTS];
    logic       source_valid;
    candidate_t node [NODES];
    candidate_t result [NODES];
    logic       result_valid;

    if (level == 1) begin : g_leaves
      assign source = leaf;
      assign source_valid = scores_valid;
    end else begin : g_inner
      assign source = g_level[level-1].result;
      assign source_valid = g_level[level-1].result_valid;
    end

    for (genvar i = 0; i < NODES; i++) begin : g_node
      if (2 * i + 1 < INPUTS) begin : g_pair
        assign node[i] = (source[2*i+1].score < source[2*i].score) ? source[2*i+1] : source[2*i];
      end else begin : g_single
        assign node[i] = source[2*i];
      end
    end

    if (level_registered(level)) begin : g_register
      always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
          result_valid <= 1'b0;
        end else begin
          result_valid <= source_valid;
        end
      end

      if (level < LEVELS) begin : g_bank
        // candidates load only with a valid score set
        logic result_enable;
        logic result_clk;

        assign result_enable = search_active & source_valid;

        clock_gate u_result_gate (
          .clk        (clk),
          .enable     (result_enable),
          .test_enable(test_mode),
          .gated_clk  (result_clk)
        );

        always_ff @(posedge result_clk or negedge reset_n) begin
          if (!reset_n) begin
            for (int i = 0; i < NODES; i++) begin
              result[i] <= '0;
            end
          end else begin
            result <= node;
          end
        end
      end else begin : g_last
        // The last stage stays on the unit gate. Synthesis keeps only its shift, since the score is not used, and
        // that leaves too few flops to pay for a gate.
        always_ff @(posedge gated_clk or negedge reset_n) begin
          if (!reset_n) begin
            for (int i = 0; i < NODES; i++) begin
              result[i] <= '0;
            end
          end else begin
            result <= node;
          end
        end
      end
    end else begin : g_wire
      assign result = node;
      assign result_valid = source_valid;
    end
  end

  assign best_valid = g_level[LEVELS].result_valid;
  assign best_dx = g_level[LEVELS].result[0].dx;
  assign best_dy = g_level[LEVELS].result[0].dy;

endmodule
