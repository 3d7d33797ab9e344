// ----------------------------------------------------------------
// victim_heap_level.sv  One flop level of the victim heap
// ----------------------------------------------------------------

module victim_heap_level
  import otaru_pkg::*;
#(
  parameter  int LEVEL       = 1,
  parameter  bit LATE_STORE  = 1'b1,
  parameter  bit PAIR_BYPASS = 1'b0,
  localparam int NODES       = 1 << LEVEL,
  localparam int INDEX_W     = (LEVEL > 0) ? LEVEL : 1,
  localparam int PAIRS       = (LEVEL > 1) ? NODES / 2 : 1,
  localparam int VACANCY_W   = 8 - LEVEL
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     clear,

  // Step of one operation at this level
  input  logic                     step_valid,
  input  logic                     step_push,
  input  logic                     step_full,
  input  logic [INDEX_W-1:0]       step_index,
  input  logic [NODES-1:0]         step_select,
  input  logic [SCORE_W-1:0]       step_score,
  input  logic [SEG_W-1:0]         step_seg,

  // Children of the stepping node
  input  logic [1:0][SCORE_W-1:0]  child_score,
  input  logic [1:0][SEG_W-1:0]    child_seg,
  input  logic                     left_vacant,

  // Continuation to the level below
  output logic                     next_valid,
  output logic [LEVEL:0]           next_index,
  output logic [2*NODES-1:0]       next_select,
  output logic [SCORE_W-1:0]       next_score,
  output logic [SEG_W-1:0]         next_seg,
  output logic                     vacancy_update_q,
  output logic                     vacancy_increment_q,
  output logic                     store_busy,

  // Sibling pair read by the level above
  input  logic [PAIRS-1:0]         pair_select,
  output logic [1:0]               pair_occupied,
  output logic [1:0][SCORE_W-1:0]  pair_score,
  output logic [1:0][SEG_W-1:0]    pair_seg,
  output logic                     left_pair_vacant,

  // Vacancy change from the level above, one cycle after its step
  input  logic                     parent_update,
  input  logic                     parent_increment
);

  logic [NODES-1:0] occupied_q;
  logic [SCORE_W-1:0] score_q [NODES];
  logic [SEG_W-1:0]   seg_q   [NODES];

  // ================================================================
  // Compare and swap
  // ================================================================

  logic               node_occupied;
  logic [SCORE_W-1:0] node_score;
  logic [SEG_W-1:0]   node_seg;
  logic               direction;
  logic               right_larger;
  logic               right_lower;
  logic               item_stays;
  logic               item_wins;
  logic               steer_right;
  logic               item_empty;

  // The one-hot select comes from the level above, so the node read is a
  // plain AND-OR rather than a decode followed by a mux tree.
  always_comb begin
    node_score = '0;
    node_seg   = '0;
    for (int index = 0; index < NODES; index++) begin
      node_score |= {SCORE_W{step_select[index]}} & score_q[index];
      node_seg   |= {SEG_W{step_select[index]}} & seg_q[index];
    end
  end

  assign node_occupied = |(occupied_q & step_select);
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
  logic               vacancy_update;
  logic               vacancy_increment;

  always_comb begin
    write_node     = 1'b0;
    write_occupied = 1'b1;
    write_score    = step_score;
    write_seg      = step_seg;
    next_valid     = 1'b0;
    direction      = 1'b0;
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
        direction   = right_larger;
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
        direction      = steer_right;
        vacancy_update = !step_full;
        if (item_wins) begin
          next_score = node_score;
          next_seg   = node_seg;
        end
      end
    end
  end

  // Child index and select
  if (LEVEL > 0) begin : g_next_index
    assign next_index = {step_index, direction};
  end else begin : g_next_root
    assign next_index = direction;
  end

  for (genvar index = 0; index < NODES; index++) begin : g_next_select
    assign next_select[2*index]   = step_select[index] && !direction;
    assign next_select[2*index+1] = step_select[index] && direction;
  end

  // ================================================================
  // Node storage
  // ================================================================

  logic               store;
  logic               store_occupied;
  logic [SCORE_W-1:0] store_score;
  logic [SEG_W-1:0]   store_seg;

  if (LATE_STORE) begin : g_late_store
    // The node is written a cycle after the step, from registers, because its
    // data fans out to every node of the level. No read of the level falls in
    // between, and the select is still held.
    logic               store_q;
    logic               store_occupied_q;
    logic [SCORE_W-1:0] store_score_q;
    logic [SEG_W-1:0]   store_seg_q;

    always_ff @(posedge clk) begin
      if (rst)
        store_q <= 1'b0;
      else
        store_q <= write_node;
    end

    always_ff @(posedge clk) begin
      if (write_node) begin
        store_occupied_q <= write_occupied;
        store_score_q    <= write_score;
        store_seg_q      <= write_seg;
      end
    end

    assign store          = store_q;
    assign store_occupied = store_occupied_q;
    assign store_score    = store_score_q;
    assign store_seg      = store_seg_q;
  end else begin : g_store
    assign store          = write_node;
    assign store_occupied = write_occupied;
    assign store_score    = write_score;
    assign store_seg      = write_seg;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      occupied_q <= '0;
    end else if (store) begin
      for (int index = 0; index < NODES; index++) begin
        if (step_select[index])
          occupied_q[index] <= store_occupied;
      end
    end
  end

  for (genvar index = 0; index < NODES; index++) begin : g_node
    always_ff @(posedge clk) begin
      if (store && step_select[index]) begin
        score_q[index] <= store_score;
        seg_q[index]   <= store_seg;
      end
    end
  end

  assign store_busy = LATE_STORE && store;

  // Vacancy change for the child, which by then holds its select
  always_ff @(posedge clk) begin
    if (rst)
      vacancy_update_q <= 1'b0;
    else
      vacancy_update_q <= vacancy_update;
  end

  always_ff @(posedge clk) begin
    if (vacancy_update)
      vacancy_increment_q <= vacancy_increment;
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
        end else if (parent_update && step_select[index]) begin
          if (parent_increment)
            vacancy_q[index] <= vacancy_q[index] + 1'b1;
          else
            vacancy_q[index] <= vacancy_q[index] - 1'b1;
        end
      end
    end

    // Pair read, occupancy masks the unknown contents after a clear
    logic [1:0] bypass;

    always_comb begin
      pair_occupied    = '0;
      pair_score       = '0;
      pair_seg         = '0;
      left_pair_vacant = 1'b0;
      for (int pair = 0; pair < NODES / 2; pair++) begin
        for (int side = 0; side < 2; side++) begin
          if (pair_select[pair]) begin
            pair_occupied[side] |= occupied_q[2*pair+side];
            pair_seg[side]      |= seg_q[2*pair+side];
          end
          if (pair_select[pair] && occupied_q[2*pair+side])
            pair_score[side] |= score_q[2*pair+side];
        end
        if (pair_select[pair] && vacancy_q[2*pair] != '0)
          left_pair_vacant = 1'b1;
      end

      // Pending store into the pair being read
      for (int side = 0; side < 2; side++) begin
        bypass[side] = 1'b0;
        for (int pair = 0; pair < NODES / 2; pair++)
          bypass[side] |= pair_select[pair] && step_select[2*pair+side];
        if (PAIR_BYPASS && store && bypass[side]) begin
          pair_occupied[side] = store_occupied;
          pair_score[side]    = store_occupied ? store_score : '0;
          pair_seg[side]      = store_seg;
        end
      end
    end
  end else begin : g_root
    // The root is read out on pair side 0
    assign pair_occupied = {1'b0, occupied_q[0]};
    assign pair_score    = {SCORE_W'(0), occupied_q[0] ? score_q[0] : SCORE_W'(0)};
    assign pair_seg      = {SEG_W'(0), occupied_q[0] ? seg_q[0] : SEG_W'(0)};
    assign left_pair_vacant = 1'b0;
  end

endmodule
