// ----------------------------------------------------------------
// victim_heap_level.sv  One flop level of the victim heap
// ----------------------------------------------------------------

module victim_heap_level
  import otaru_pkg::*;
#(
  parameter  int LEVEL   = 1,
  localparam int NODES   = 1 << LEVEL,
  localparam int INDEX_W = (LEVEL > 0) ? LEVEL : 1,
  localparam int PAIR_W  = (LEVEL > 1) ? LEVEL - 1 : 1,
  localparam int VACANCY_W = 8 - LEVEL
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     clear,

  // Step of one operation at this level
  input  logic                     step_valid,
  input  logic                     step_push,
  input  logic                     step_full,
  input  logic [INDEX_W-1:0]       step_index,
  input  logic [SCORE_W-1:0]       step_score,
  input  logic [SEG_W-1:0]         step_seg,

  // Children of the stepping node
  input  logic [1:0][SCORE_W-1:0]  child_score,
  input  logic [1:0][SEG_W-1:0]    child_seg,
  input  logic                     left_vacant,

  // Continuation to the level below
  output logic                     next_valid,
  output logic [LEVEL:0]           next_index,
  output logic [SCORE_W-1:0]       next_score,
  output logic [SEG_W-1:0]         next_seg,
  output logic                     vacancy_update,
  output logic                     vacancy_increment,

  // Sibling pair read by the level above
  input  logic [PAIR_W-1:0]        pair_index,
  output logic [1:0]               pair_occupied,
  output logic [1:0][SCORE_W-1:0]  pair_score,
  output logic [1:0][SEG_W-1:0]    pair_seg,
  output logic                     left_pair_vacant,

  // Vacancy change from the level above
  input  logic                     parent_update,
  input  logic                     parent_increment,
  input  logic [INDEX_W-1:0]       parent_index
);

  logic [NODES-1:0] occupied_q;
  logic [SCORE_W-1:0] score_q [NODES];
  logic [SEG_W-1:0]   seg_q   [NODES];

  // ================================================================
  // Compare and swap
  // ================================================================

  logic [INDEX_W-1:0] node;
  logic               node_occupied;
  logic [SCORE_W-1:0] node_score;
  logic               right_larger;
  logic               right_lower;
  logic               item_stays;
  logic               item_wins;
  logic               steer_right;
  logic               item_empty;

  assign node          = (LEVEL > 0) ? step_index : '0;
  assign node_occupied = occupied_q[node];
  assign node_score    = score_q[node];
  assign item_empty    = (step_score == '0);

  assign right_larger = (child_score[1] > child_score[0]);
  assign right_lower  = (child_score[1] < child_score[0]);
  assign item_stays   = right_larger ? (step_score >= child_score[1]) : (step_score >= child_score[0]);
  assign item_wins    = (step_score > node_score);
  assign steer_right  = step_full ? right_lower : !left_vacant;

  // Node write
  logic               write_node;
  logic               write_occupied;
  logic [SCORE_W-1:0] write_score;
  logic [SEG_W-1:0]   write_seg;

  always_comb begin
    write_node     = 1'b0;
    write_occupied = 1'b1;
    write_score    = step_score;
    write_seg      = step_seg;
    next_valid     = 1'b0;
    next_index     = (LEVEL+1)'({node, 1'b0});
    next_score     = step_score;
    next_seg       = step_seg;
    vacancy_update    = 1'b0;
    vacancy_increment = 1'b0;

    if (step_valid && !step_push) begin
      // Sift down: the hole takes the item or the larger child
      write_node = 1'b1;
      if (item_stays) begin
        write_occupied = !item_empty;
      end else begin
        write_score = child_score[right_larger];
        write_seg   = child_seg[right_larger];
        next_valid  = 1'b1;
        next_index  = (LEVEL+1)'({node, right_larger});
        vacancy_update    = item_empty;
        vacancy_increment = 1'b1;
      end
    end else if (step_valid) begin
      // Push: fill an empty node, else keep the larger and carry on
      if (!node_occupied) begin
        write_node = 1'b1;
      end else begin
        write_node     = item_wins;
        next_valid     = 1'b1;
        next_index     = (LEVEL+1)'({node, steer_right});
        vacancy_update = !step_full;
        if (item_wins) begin
          next_score = node_score;
          next_seg   = seg_q[node];
        end
      end
    end
  end

  // ================================================================
  // Node storage
  // ================================================================

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      occupied_q <= '0;
    end else if (write_node) begin
      occupied_q[node] <= write_occupied;
    end
  end

  for (genvar index = 0; index < NODES; index++) begin : g_node
    always_ff @(posedge clk) begin
      if (write_node && node == INDEX_W'(index)) begin
        score_q[index] <= write_score;
        seg_q[index]   <= write_seg;
      end
    end
  end

  // ================================================================
  // Subtree vacancy counts
  // ================================================================

  if (LEVEL > 0) begin : g_vacancy
    localparam logic [VACANCY_W-1:0] SUBTREE_NODES = '1;

    logic [VACANCY_W-1:0] vacancy_q [NODES];

    for (genvar index = 0; index < NODES; index++) begin : g_count
      always_ff @(posedge clk) begin
        if (rst || clear) begin
          vacancy_q[index] <= SUBTREE_NODES;
        end else if (parent_update && parent_index == INDEX_W'(index)) begin
          if (parent_increment)
            vacancy_q[index] <= vacancy_q[index] + 1'b1;
          else
            vacancy_q[index] <= vacancy_q[index] - 1'b1;
        end
      end
    end

    // Pair read, occupancy masks the unknown contents after a clear
    for (genvar side = 0; side < 2; side++) begin : g_pair
      logic [INDEX_W-1:0] pair_node;

      assign pair_node           = (LEVEL > 1) ? INDEX_W'({pair_index, 1'(side)}) : INDEX_W'(side);
      assign pair_occupied[side] = occupied_q[pair_node];
      assign pair_score[side]    = occupied_q[pair_node] ? score_q[pair_node] : '0;
      assign pair_seg[side]      = seg_q[pair_node];
    end

    assign left_pair_vacant = (vacancy_q[(LEVEL > 1) ? INDEX_W'({pair_index, 1'b0}) : INDEX_W'(0)] != '0);
  end else begin : g_root
    // The root is read out on pair side 0
    assign pair_occupied = {1'b0, occupied_q[0]};
    assign pair_score    = {SCORE_W'(0), occupied_q[0] ? score_q[0] : SCORE_W'(0)};
    assign pair_seg      = {SEG_W'(0), occupied_q[0] ? seg_q[0] : SEG_W'(0)};
    assign left_pair_vacant = 1'b0;
  end

endmodule
