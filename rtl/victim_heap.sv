// ----------------------------------------------------------------
// victim_heap.sv  Pipelined 255-entry max-heap of victim scores
// ----------------------------------------------------------------

module victim_heap
  import otaru_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               op_valid,
  output logic               op_ready,
  input  logic [1:0]         op_kind,
  input  logic [SCORE_W-1:0] op_score,
  input  logic [SEG_W-1:0]   op_seg,

  output logic               top_valid,
  output logic [SCORE_W-1:0] top_score,
  output logic [SEG_W-1:0]   top_seg,
  output logic [7:0]         count
);

  localparam logic [1:0] KIND_PUSH    = 2'd0;
  localparam logic [1:0] KIND_POP     = 2'd1;
  localparam logic [1:0] KIND_REPLACE = 2'd2;
  localparam logic [1:0] KIND_CLEAR   = 2'd3;

  localparam int ENTRY_W = SCORE_W + SEG_W;

  // ================================================================
  // Clock gate
  // ================================================================

  logic gated_clk;
  logic gate_enable;
  logic pipeline_busy;
  logic [1:0] phase_q;
  logic clear_pending_q;

  assign gate_enable = rst || op_valid || pipeline_busy || clear_pending_q || (phase_q != 2'd0);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ================================================================
  // Issue
  // ================================================================

  // Operations are taken only in phase 0 of a four-cycle frame. Ops in
  // flight are then a multiple of four cycles apart, so the level-6 and
  // level-7 reads never meet a write in the same macro cycle and only
  // the one level-6 forward below is needed.
  logic accept;
  logic clear_now;
  logic [7:0] count_q;
  logic heap_full;
  logic heap_empty;
  logic launch;

  assign op_ready   = (phase_q == 2'd0) && !clear_pending_q;
  assign accept     = op_valid && op_ready;
  assign heap_full  = (count_q == 8'd255);
  assign heap_empty = (count_q == 8'd0);
  assign launch     = accept && (op_kind != KIND_CLEAR) && !(op_kind == KIND_PUSH && op_score == '0);
  assign clear_now  = clear_pending_q && !pipeline_busy;
  assign count      = count_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      phase_q <= 2'd0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      clear_pending_q <= 1'b0;
    end else if (accept && op_kind == KIND_CLEAR) begin
      clear_pending_q <= 1'b1;
    end else if (clear_now) begin
      clear_pending_q <= 1'b0;
    end
  end

  // Entry count
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      count_q <= 8'd0;
    end else if (accept) begin
      case (op_kind)
        KIND_PUSH: begin
          if (op_score != '0 && !heap_full)
            count_q <= count_q + 8'd1;
        end
        KIND_POP: begin
          if (!heap_empty)
            count_q <= count_q - 8'd1;
        end
        KIND_REPLACE: begin
          if (op_score != '0 && heap_empty)
            count_q <= count_q + 8'd1;
          else if (op_score == '0 && !heap_empty)
            count_q <= count_q - 8'd1;
        end
        default: begin
          count_q <= 8'd0;
        end
      endcase
    end
  end

  // ================================================================
  // Flop levels 0 to 5
  // ================================================================

  logic                    step_push         [6];
  logic                    step_full         [6];
  logic [4:0]              step_index        [6];
  logic                    next_valid        [6];
  logic [5:0]              next_index        [6];
  logic [31:0]             step_select       [6];
  logic [63:0]             next_select       [6];
  logic [SCORE_W-1:0]      next_score        [6];
  logic [SEG_W-1:0]        next_seg          [6];
  logic                    vacancy_update    [6];
  logic                    vacancy_increment [6];
  logic [1:0]              pair_occupied     [6];
  logic [1:0][SCORE_W-1:0] pair_score        [6];
  logic [1:0][SEG_W-1:0]   pair_seg          [6];
  logic                    pair_vacant       [6];
  logic [1:0]              child_occupied;
  logic [1:0][SCORE_W-1:0] child_score       [6];
  logic [1:0][SEG_W-1:0]   child_seg         [6];
  logic                    child_vacant      [6];
  logic [5:0]              stage_busy;
  logic [5:0]              store_busy;
  logic [1:0]              level5_wait_q;

  for (genvar level = 0; level < 6; level++) begin : g_level
    localparam int INDEX_W = (level > 0) ? level : 1;
    localparam int NODES   = 1 << level;
    localparam int PAIRS   = (level > 1) ? NODES / 2 : 1;

    logic               valid_q;
    logic               push_q;
    logic               full_q;
    logic [INDEX_W-1:0] index_q;
    logic [NODES-1:0]   select_q;
    logic [SCORE_W-1:0] score_q;
    logic [SEG_W-1:0]   seg_q;
    logic               load;

    // Stage register
    if (level == 0) begin : g_launch
      assign load     = accept;
      assign index_q  = 1'b0;
      assign select_q = 1'b1;

      always_ff @(posedge gated_clk) begin
        if (load) begin
          push_q  <= (op_kind == KIND_PUSH);
          full_q  <= heap_full;
          score_q <= (op_kind == KIND_POP) ? SCORE_W'(0) : op_score;
          seg_q   <= op_seg;
        end
      end

      always_ff @(posedge gated_clk) begin
        if (rst)
          valid_q <= 1'b0;
        else
          valid_q <= launch;
      end
    end else if (level < 5) begin : g_follow
      assign load = next_valid[level-1];

      always_ff @(posedge gated_clk) begin
        if (load) begin
          push_q  <= step_push[level-1];
          full_q  <= step_full[level-1];
          index_q  <= next_index[level-1][level-1:0];
          select_q <= next_select[level-1][NODES-1:0];
          score_q <= next_score[level-1];
          seg_q   <= next_seg[level-1];
        end
      end

      always_ff @(posedge gated_clk) begin
        if (rst)
          valid_q <= 1'b0;
        else
          valid_q <= load;
      end
    end else begin : g_wait
      // Level 5 waits two cycles for its children from level 6
      assign load = next_valid[level-1];

      always_ff @(posedge gated_clk) begin
        if (load) begin
          push_q  <= step_push[level-1];
          full_q  <= step_full[level-1];
          index_q  <= next_index[level-1][level-1:0];
          select_q <= next_select[level-1][NODES-1:0];
          score_q <= next_score[level-1];
          seg_q   <= next_seg[level-1];
        end
      end

      always_ff @(posedge gated_clk) begin
        if (rst) begin
          level5_wait_q <= 2'b00;
          valid_q       <= 1'b0;
        end else begin
          level5_wait_q <= {level5_wait_q[0], load};
          valid_q       <= level5_wait_q[1];
        end
      end
    end

    assign step_push[level]  = push_q;
    assign step_full[level]  = full_q;
    assign step_index[level] = 5'(index_q);
    assign step_select[level] = 32'(select_q);

    // Children come from the level below, level 5 from the macros
    if (level < 5) begin : g_children
      assign child_score[level]    = pair_score[level+1];
      assign child_seg[level]      = pair_seg[level+1];
      assign child_vacant[level]   = pair_vacant[level+1];
    end

    if (level == 5) begin : g_busy_wait
      assign stage_busy[level] = valid_q || (level5_wait_q != 2'b00);
    end else begin : g_busy
      assign stage_busy[level] = valid_q;
    end

    // Level 5 steps in the cycle before level 4 reads it again, so its late
    // store is bypassed into that read
    victim_heap_level #(
      .LEVEL       (level),
      .PAIR_BYPASS (level == 5)
    ) u_level (
      .clk               (gated_clk),
      .rst               (rst),
      .clear             (clear_now),
      .step_valid        (valid_q),
      .step_push         (push_q),
      .step_full         (full_q),
      .step_index        (index_q),
      .step_select       (select_q),
      .step_score        (score_q),
      .step_seg          (seg_q),
      .child_score       (child_score[level]),
      .child_seg         (child_seg[level]),
      .left_vacant       (child_vacant[level]),
      .next_valid        (next_valid[level]),
      .next_index        (next_index[level][level:0]),
      .next_select       (next_select[level][2*NODES-1:0]),
      .next_score        (next_score[level]),
      .next_seg          (next_seg[level]),
      .vacancy_update_q    (vacancy_update[level]),
      .vacancy_increment_q (vacancy_increment[level]),
      .store_busy        (store_busy[level]),
      .pair_select       ((level > 0) ? PAIRS'(step_select[(level > 0) ? level-1 : 0]) : PAIRS'(0)),
      .pair_occupied     (pair_occupied[level]),
      .pair_score        (pair_score[level]),
      .pair_seg          (pair_seg[level]),
      .left_pair_vacant  (pair_vacant[level]),
      .parent_update     ((level > 0) ? vacancy_update[(level > 0) ? level-1 : 0] : 1'b0),
      .parent_increment  ((level > 0) ? vacancy_increment[(level > 0) ? level-1 : 0] : 1'b0)
    );

    if (level < 5) begin : g_index_pad
      assign next_index[level][5:level+1]   = '0;
      assign next_select[level][63:2*NODES] = '0;
    end
  end

  // ================================================================
  // Level 6 read for the level-5 step
  // ================================================================

  logic [63:0]  occupied6_q;
  logic [127:0] occupied7_q;

  logic [1:0]               level6_read;
  logic [1:0]               level6_read_wait_q;
  logic [1:0][45:0]         level6_rdata;
  logic [1:0][ENTRY_W-1:0]  level6_word_q;

  for (genvar side = 0; side < 2; side++) begin : g_level6_read
    assign level6_read[side] = level5_wait_q[0] && occupied6_q[{step_index[5], 1'(side)}];

    always_ff @(posedge gated_clk) begin
      if (level6_read_wait_q[side])
        level6_word_q[side] <= level6_rdata[side][ENTRY_W-1:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      level6_read_wait_q <= 2'b00;
    else
      level6_read_wait_q <= level6_read;
  end

  // Children of the level-5 step, with the pending level-6 write forwarded
  logic               write6_q;
  logic               write6_side_q;
  logic [4:0]         write6_address_q;
  logic [ENTRY_W-1:0] write6_data_q;
  logic               write7_q;
  logic               write7_side_q;
  logic [5:0]         write7_address_q;
  logic [ENTRY_W-1:0] write7_data_q;

  // Node match of the pending write, taken a cycle ahead of the step
  logic [1:0] level6_match_q;
  logic [5:0] level6_index_q;

  for (genvar side = 0; side < 2; side++) begin : g_level5_child
    logic [5:0]         node;
    logic               forward;
    logic [ENTRY_W-1:0] word;

    assign node    = {step_index[5], 1'(side)};
    assign forward = write6_q && level6_match_q[side];

    always_ff @(posedge gated_clk) begin
      if (level5_wait_q[1])
        level6_match_q[side] <= (level6_index_q == node);
    end
    assign word    = forward ? write6_data_q : level6_word_q[side];

    assign child_occupied[side] = occupied6_q[node];
    assign child_score[5][side] = occupied6_q[node] ? word[ENTRY_W-1:SEG_W] : SCORE_W'(0);
    assign child_seg[5][side]   = word[SEG_W-1:0];
  end

  assign child_vacant[5] = !(occupied6_q[{step_index[5], 1'b0}]
                          && occupied7_q[{step_index[5], 2'b00}]
                          && occupied7_q[{step_index[5], 2'b01}]);

  // ================================================================
  // Level 7 read for the level-6 step
  // ================================================================

  logic               level6_valid_q;
  logic               level6_push_q;
  logic               level6_full_q;
  logic [SCORE_W-1:0] level6_score_q;
  logic [SEG_W-1:0]   level6_seg_q;
  logic               level6_occupied_q;
  logic [63:0]        level6_select_q;
  logic [ENTRY_W-1:0] level6_entry_q;
  logic [1:0]         level6_wait_q;

  always_ff @(posedge gated_clk) begin
    if (next_valid[5]) begin
      level6_push_q     <= step_push[5];
      level6_full_q     <= step_full[5];
      level6_index_q    <= next_index[5];
      level6_select_q   <= next_select[5];
      level6_score_q    <= next_score[5];
      level6_seg_q      <= next_seg[5];
      level6_occupied_q <= child_occupied[next_index[5][0]];
      level6_entry_q    <= {child_score[5][next_index[5][0]], child_seg[5][next_index[5][0]]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      level6_wait_q  <= 2'b00;
      level6_valid_q <= 1'b0;
    end else begin
      level6_wait_q  <= {level6_wait_q[0], next_valid[5]};
      level6_valid_q <= level6_wait_q[1];
    end
  end

  logic [1:0]              level7_read;
  logic [1:0]              level7_read_wait_q;
  logic [1:0][27:0]        level7_rdata;
  logic [1:0][ENTRY_W-1:0] level7_word_q;
  logic                    leaves_needed;

  // A push that fills an empty level-6 node needs no leaves
  assign leaves_needed = level6_wait_q[0] && (!level6_push_q || level6_occupied_q);

  logic [1:0] leaf_present;

  always_comb begin
    leaf_present = '0;
    for (int node = 0; node < 64; node++) begin
      if (level6_select_q[node])
        leaf_present |= occupied7_q[2*node +: 2];
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_level7_read
    assign level7_read[side] = leaves_needed && leaf_present[side];

    always_ff @(posedge gated_clk) begin
      if (level7_read_wait_q[side])
        level7_word_q[side] <= level7_rdata[side];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      level7_read_wait_q <= 2'b00;
    else
      level7_read_wait_q <= level7_read;
  end

  // ================================================================
  // Levels 6 and 7 step
  // ================================================================

  logic [1:0]              leaf_occupied;
  logic [1:0][SCORE_W-1:0] leaf_score;
  logic [1:0][SEG_W-1:0]   leaf_seg;

  // Leaf occupancy is read a cycle before the step, no leaf changes in between
  logic [1:0] leaf_occupied_q;

  for (genvar side = 0; side < 2; side++) begin : g_leaf
    always_ff @(posedge gated_clk) begin
      if (level6_wait_q[1])
        leaf_occupied_q[side] <= leaf_present[side];
    end

    assign leaf_occupied[side] = leaf_occupied_q[side];
    assign leaf_score[side]    = leaf_occupied[side] ? level7_word_q[side][ENTRY_W-1:SEG_W] : SCORE_W'(0);
    assign leaf_seg[side]      = level7_word_q[side][SEG_W-1:0];
  end

  logic [SCORE_W-1:0] node6_score;
  logic               item_empty;
  logic               right_larger;
  logic               right_lower;
  logic               item_stays;
  logic               item_wins;
  logic               steer_right;
  logic               node_beats_leaf;
  logic               item_beats_leaf;
  logic               carried_beats_leaf;

  assign node6_score  = level6_entry_q[ENTRY_W-1:SEG_W];
  assign item_empty   = (level6_score_q == '0);
  assign right_larger = (leaf_score[1] > leaf_score[0]);
  assign right_lower  = (leaf_score[1] < leaf_score[0]);
  assign item_stays   = right_larger ? (level6_score_q >= leaf_score[1]) : (level6_score_q >= leaf_score[0]);
  assign item_wins    = (level6_score_q > node6_score);
  assign steer_right  = level6_full_q ? right_lower : leaf_occupied[0];

  assign node_beats_leaf    = steer_right ? (node6_score > leaf_score[1]) : (node6_score > leaf_score[0]);
  assign item_beats_leaf    = steer_right ? (level6_score_q > leaf_score[1]) : (level6_score_q > leaf_score[0]);
  assign carried_beats_leaf = item_wins ? node_beats_leaf : item_beats_leaf;

  logic               set6;
  logic               set6_value;
  logic               set7;
  logic               set7_side;
  logic               set7_value;
  logic               write6;
  logic [ENTRY_W-1:0] write6_data;
  logic               write7;
  logic               write7_side;
  logic [ENTRY_W-1:0] write7_data;
  logic [ENTRY_W-1:0] item_entry;

  assign item_entry = {level6_score_q, level6_seg_q};

  always_comb begin
    set6        = 1'b0;
    set6_value  = 1'b1;
    set7        = 1'b0;
    set7_side   = 1'b0;
    set7_value  = 1'b1;
    write6      = 1'b0;
    write6_data = item_entry;
    write7      = 1'b0;
    write7_side = 1'b0;
    write7_data = item_entry;

    if (level6_valid_q && !level6_push_q) begin
      // Sift down into the last two levels
      set6 = 1'b1;
      if (item_stays) begin
        set6_value = !item_empty;
        write6     = !item_empty;
      end else begin
        write6      = 1'b1;
        write6_data = {leaf_score[right_larger], leaf_seg[right_larger]};
        set7        = 1'b1;
        set7_side   = right_larger;
        set7_value  = !item_empty;
        write7      = !item_empty;
        write7_side = right_larger;
      end
    end else if (level6_valid_q && !level6_occupied_q) begin
      // Push fills the empty level-6 node
      set6   = 1'b1;
      write6 = 1'b1;
    end else if (level6_valid_q) begin
      // Push keeps the larger at level 6 and drops the smallest at level 7
      write6      = item_wins;
      write7_side = steer_right;
      write7_data = item_wins ? level6_entry_q : item_entry;
      if (!leaf_occupied[steer_right]) begin
        set7      = 1'b1;
        set7_side = steer_right;
        write7    = 1'b1;
      end else begin
        write7 = carried_beats_leaf;
      end
    end
  end

  // Occupancy of levels 6 and 7
  always_ff @(posedge gated_clk) begin
    if (rst || clear_now) begin
      occupied6_q <= '0;
      occupied7_q <= '0;
    end else begin
      for (int node = 0; node < 64; node++) begin
        if (set6 && level6_select_q[node])
          occupied6_q[node] <= set6_value;
        if (set7 && level6_select_q[node])
          occupied7_q[{6'(node), set7_side}] <= set7_value;
      end
    end
  end

  // Macro writes go out one cycle later from registers
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write6_q <= 1'b0;
      write7_q <= 1'b0;
    end else begin
      write6_q <= write6;
      write7_q <= write7;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write6) begin
      write6_side_q    <= level6_index_q[0];
      write6_address_q <= level6_index_q[5:1];
      write6_data_q    <= write6_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write7) begin
      write7_side_q    <= write7_side;
      write7_address_q <= level6_index_q;
      write7_data_q    <= write7_data;
    end
  end

  // ================================================================
  // Macros
  // ================================================================

  for (genvar side = 0; side < 2; side++) begin : g_macro
    logic write6_here;
    logic write7_here;

    assign write6_here = write6_q && (write6_side_q == 1'(side));
    assign write7_here = write7_q && (write7_side_q == 1'(side));

    sram_heap_level6 u_level6 (
      .clk   (gated_clk),
      .ce    (level6_read[side] || write6_here),
      .we    (write6_here),
      .addr  (write6_here ? write6_address_q : step_index[5]),
      .wdata ({18'd0, write6_data_q}),
      .rdata (level6_rdata[side])
    );

    sram_heap_level7 u_level7 (
      .clk   (gated_clk),
      .ce    (level7_read[side] || write7_here),
      .we    (write7_here),
      .addr  (write7_here ? write7_address_q : level6_index_q),
      .wdata (write7_data_q),
      .rdata (level7_rdata[side])
    );
  end

  // ================================================================
  // Status
  // ================================================================

  assign pipeline_busy = (stage_busy != '0) || (store_busy != '0) || (level6_wait_q != 2'b00)
                       || level6_valid_q || write6_q || write7_q;

  assign top_valid = pair_occupied[0][0];
  assign top_score = pair_score[0][0];
  assign top_seg   = pair_seg[0][0];

endmodule
