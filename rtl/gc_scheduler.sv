// ----------------------------------------------------------------
// gc_scheduler.sv  Heap rebuild scan and victim selection
// ----------------------------------------------------------------

module gc_scheduler
  import otaru_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               gc_enable,
  input  logic               rebuild_req,
  input  logic [15:0]        rebuild_period,
  input  logic [TIME_W-1:0]  now,

  output logic               rd_valid,
  input  logic               rd_ready,
  output logic [SEG_W-1:0]   rd_seg,
  input  logic               rd_resp,
  input  logic [UNITS_W-1:0] rd_units,
  input  logic [TIME_W-1:0]  rd_time,

  output logic               free_valid,
  output logic [SEG_W-1:0]   free_seg,

  output logic               heap_op_valid,
  input  logic               heap_op_ready,
  output logic [1:0]         heap_op_kind,
  output logic [SCORE_W-1:0] heap_op_score,
  output logic [SEG_W-1:0]   heap_op_seg,
  input  logic               heap_top_valid,
  input  logic [SCORE_W-1:0] heap_top_score,
  input  logic [SEG_W-1:0]   heap_top_seg,

  output logic               victim_valid,
  input  logic               victim_ready,
  output logic [SEG_W-1:0]   victim_seg,
  output logic [SCORE_W-1:0] victim_score,
  input  logic               victim_done,
  input  logic               victim_abort
);

  localparam logic [1:0] KIND_PUSH  = 2'd0;
  localparam logic [1:0] KIND_POP   = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd3;

  localparam int CANDIDATES = 4;

  function automatic logic [255:0][7:0] benefit_table();
    for (int index = 0; index < 256; index++)
      benefit_table[index] = benefit(8'(index));
  endfunction

  localparam logic [255:0][7:0] BENEFIT_TABLE = benefit_table();

  typedef enum logic [1:0] {
    REBUILD_IDLE,
    REBUILD_CLEAR,
    REBUILD_SCAN
  } rebuild_state_t;

  typedef enum logic [1:0] {
    PICK_IDLE,
    PICK_POP,
    PICK_CHECK
  } pick_state_t;

  rebuild_state_t rebuild_state_q;
  pick_state_t    pick_state_q;

  // ================================================================
  // Clock gate
  // ================================================================

  logic gated_clk;
  logic gate_enable;
  logic rebuild_pending_q;
  logic rebuild_due_q;
  logic response_scan_q;
  logic response_check_q;
  logic pick_wanted;
  logic chosen_q;
  logic [SEG_W-1:0] chosen_seg_q;
  logic busy_q;
  logic [SEG_W-1:0] busy_seg_q;
  logic free_valid_q;
  logic heap_op_valid_q;
  logic rd_valid_q;

  assign gate_enable = rst || rebuild_req || rebuild_due_q || rebuild_pending_q
                     || response_scan_q || response_check_q
                     || (rebuild_state_q != REBUILD_IDLE) || (pick_state_q != PICK_IDLE)
                     || pick_wanted || heap_op_valid_q || rd_valid_q
                     || (chosen_q && victim_ready) || victim_done || victim_abort || free_valid_q;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ================================================================
  // Rebuild control
  // ================================================================

  logic [TIME_W-1:0] rebuild_start_q;
  logic [TIME_W-1:0] since_rebuild;
  logic              rebuild_begin;
  logic              rebuild_end;
  logic              heap_op_free;
  logic              heap_op_accept;

  assign heap_op_accept = heap_op_valid_q && heap_op_ready;
  assign heap_op_free   = !heap_op_valid_q || heap_op_ready;
  assign since_rebuild  = now - rebuild_start_q;

  // The due flag runs on the free clock, because it wakes the unit
  always_ff @(posedge clk) begin
    if (rst)
      rebuild_due_q <= 1'b0;
    else
      rebuild_due_q <= (rebuild_period != 16'd0) && (since_rebuild >= rebuild_period);
  end

  // A rebuild waits for a victim check in flight, so the checked victim is excluded
  assign rebuild_begin = (rebuild_pending_q || rebuild_due_q) && (rebuild_state_q == REBUILD_IDLE)
                       && (pick_state_q == PICK_IDLE) && heap_op_free;

  always_ff @(posedge gated_clk) begin
    if (rst)
      rebuild_pending_q <= 1'b0;
    else if (rebuild_req)
      rebuild_pending_q <= 1'b1;
    else if (rebuild_begin)
      rebuild_pending_q <= 1'b0;
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      rebuild_start_q <= '0;
    else if (rebuild_begin)
      rebuild_start_q <= now;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      rebuild_state_q <= REBUILD_IDLE;
    end else begin
      case (rebuild_state_q)
        REBUILD_IDLE:  if (rebuild_begin) rebuild_state_q <= REBUILD_CLEAR;
        REBUILD_CLEAR: if (heap_op_accept) rebuild_state_q <= REBUILD_SCAN;
        REBUILD_SCAN:  if (rebuild_end) rebuild_state_q <= REBUILD_IDLE;
        default:       rebuild_state_q <= REBUILD_IDLE;
      endcase
    end
  end

  // ================================================================
  // Scan reads
  // ================================================================

  logic [SEG_W:0]   scan_next_q;
  logic [SEG_W-1:0] scan_response_seg_q;
  logic [2:0]       outstanding_q;
  logic             scan_issue;
  logic             rd_free;
  logic             candidate_drop;
  logic             candidate_take;

  assign rd_free    = !rd_valid_q || rd_ready;
  assign scan_issue = (rebuild_state_q == REBUILD_SCAN) && !scan_next_q[SEG_W] && rd_free
                    && (outstanding_q != 3'(CANDIDATES));

  always_ff @(posedge gated_clk) begin
    if (rebuild_begin)
      scan_next_q <= '0;
    else if (scan_issue)
      scan_next_q <= scan_next_q + 1'b1;
  end

  // Reads whose candidate has not yet left for the heap
  always_ff @(posedge gated_clk) begin
    if (rst)
      outstanding_q <= '0;
    else
      outstanding_q <= outstanding_q + 3'(scan_issue) - 3'(candidate_drop) - 3'(candidate_take);
  end

  assign rebuild_end = scan_next_q[SEG_W] && (outstanding_q == '0) && heap_op_free;

  // ================================================================
  // Segment table reads
  // ================================================================

  logic [SEG_W-1:0] rd_seg_q;
  logic             check_issue;

  always_ff @(posedge gated_clk) begin
    if (rst)
      rd_valid_q <= 1'b0;
    else if (rd_free)
      rd_valid_q <= scan_issue || check_issue;
  end

  always_ff @(posedge gated_clk) begin
    if (scan_issue)
      rd_seg_q <= scan_next_q[SEG_W-1:0];
    else if (check_issue)
      rd_seg_q <= heap_top_seg;
  end

  assign rd_valid = rd_valid_q;
  assign rd_seg   = rd_valid_q ? rd_seg_q : '0;

  // ================================================================
  // Score
  // ================================================================

  logic                scanning;
  logic [7:0]          utilization;
  logic                score_valid_q;
  logic                score_sealed_q;
  logic [7:0]          score_benefit_q;
  logic [6:0]          score_age_q;
  logic [SEG_W-1:0]    score_seg_q;
  logic [SCORE_W-1:0]  score;
  logic                excluded;

  assign scanning    = (rebuild_state_q == REBUILD_SCAN);
  assign utilization = rd_units[22] ? 8'd255 : rd_units[21:14];

  // Response capture, ahead of the table lookup and the compares
  logic                response_sealed_q;
  logic [7:0]          response_utilization_q;
  logic [TIME_W-1:0]   response_now_q;
  logic [TIME_W-1:0]   response_time_q;
  logic [TIME_W-1:0]   response_age;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      response_scan_q  <= 1'b0;
      response_check_q <= 1'b0;
    end else begin
      response_scan_q  <= rd_resp && scanning;
      response_check_q <= rd_resp && (pick_state_q == PICK_CHECK);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rd_resp) begin
      response_sealed_q      <= (rd_time != '0);
      response_utilization_q <= utilization;
      response_now_q         <= now;
      response_time_q        <= rd_time;
    end
  end

  assign response_age = response_now_q - response_time_q;

  always_ff @(posedge gated_clk) begin
    if (rst)
      score_valid_q <= 1'b0;
    else
      score_valid_q <= response_scan_q;
  end

  always_ff @(posedge gated_clk) begin
    if (rebuild_begin)
      scan_response_seg_q <= '0;
    else if (response_scan_q)
      scan_response_seg_q <= scan_response_seg_q + 1'b1;
  end

  always_ff @(posedge gated_clk) begin
    if (response_scan_q) begin
      score_sealed_q  <= response_sealed_q;
      score_benefit_q <= BENEFIT_TABLE[response_utilization_q];
      score_age_q     <= (response_age > 16'd127) ? 7'd127 : response_age[6:0];
      score_seg_q     <= scan_response_seg_q;
    end
  end

  assign score    = SCORE_W'(score_benefit_q) * SCORE_W'(score_age_q);
  assign excluded = (busy_q && busy_seg_q == score_seg_q) || (chosen_q && chosen_seg_q == score_seg_q);

  // ================================================================
  // Candidates waiting for the heap
  // ================================================================

  logic               candidate_keep;
  logic [1:0]         candidate_head_q;
  logic [1:0]         candidate_tail_q;
  logic [2:0]         candidate_count_q;
  logic [SCORE_W-1:0] candidate_score_q [CANDIDATES];
  logic [SEG_W-1:0]   candidate_seg_q   [CANDIDATES];

  assign candidate_keep = score_valid_q && score_sealed_q && (score != '0) && !excluded;
  assign candidate_drop = score_valid_q && !candidate_keep;
  assign candidate_take = scanning && (candidate_count_q != '0) && heap_op_free;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      candidate_head_q  <= '0;
      candidate_tail_q  <= '0;
      candidate_count_q <= '0;
    end else begin
      if (candidate_keep)
        candidate_tail_q <= candidate_tail_q + 2'd1;
      if (candidate_take)
        candidate_head_q <= candidate_head_q + 2'd1;
      candidate_count_q <= candidate_count_q + 3'(candidate_keep) - 3'(candidate_take);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (candidate_keep) begin
      candidate_score_q[candidate_tail_q] <= score;
      candidate_seg_q[candidate_tail_q]   <= score_seg_q;
    end
  end

  // ================================================================
  // Heap operations
  // ================================================================

  logic               pop_issue;
  logic               clear_issue;
  logic               heap_op_push;
  logic [1:0]         heap_op_kind_q;
  logic [SCORE_W-1:0] heap_op_score_q;
  logic [SEG_W-1:0]   heap_op_seg_q;

  assign clear_issue = rebuild_begin;
  assign pop_issue   = pick_wanted && heap_op_free;

  always_ff @(posedge gated_clk) begin
    if (rst)
      heap_op_valid_q <= 1'b0;
    else if (heap_op_free)
      heap_op_valid_q <= clear_issue || candidate_take || pop_issue;
  end

  always_ff @(posedge gated_clk) begin
    if (clear_issue) begin
      heap_op_kind_q <= KIND_CLEAR;
    end else if (candidate_take) begin
      heap_op_kind_q  <= KIND_PUSH;
      heap_op_score_q <= candidate_score_q[candidate_head_q];
      heap_op_seg_q   <= candidate_seg_q[candidate_head_q];
    end else if (pop_issue) begin
      heap_op_kind_q <= KIND_POP;
    end
  end

  assign heap_op_valid = heap_op_valid_q;
  assign heap_op_kind  = heap_op_valid_q ? heap_op_kind_q : '0;
  assign heap_op_push  = heap_op_valid_q && (heap_op_kind_q == KIND_PUSH);
  assign heap_op_score = heap_op_push ? heap_op_score_q : '0;
  assign heap_op_seg   = heap_op_push ? heap_op_seg_q : '0;

  // ================================================================
  // Victim selection
  // ================================================================

  logic [SCORE_W-1:0] chosen_score_q;
  logic [SCORE_W-1:0] popped_score_q;
  logic               popped;
  logic               keep_victim;
  logic               handover;

  // Victims are chosen only between rebuilds
  assign pick_wanted = gc_enable && heap_top_valid && !chosen_q && (pick_state_q == PICK_IDLE)
                     && (rebuild_state_q == REBUILD_IDLE) && !rebuild_pending_q && !rebuild_due_q;
  assign popped      = (pick_state_q == PICK_POP) && heap_op_accept;
  assign check_issue = popped && heap_top_valid;
  assign handover    = chosen_q && victim_ready;

  // Still sealed, and sealed no later than the rebuild's start
  assign keep_victim = response_sealed_q && (response_age >= response_now_q - rebuild_start_q);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pick_state_q <= PICK_IDLE;
    end else begin
      case (pick_state_q)
        PICK_IDLE:  if (pop_issue) pick_state_q <= PICK_POP;
        PICK_POP:   if (popped) pick_state_q <= heap_top_valid ? PICK_CHECK : PICK_IDLE;
        PICK_CHECK: if (response_check_q) pick_state_q <= PICK_IDLE;
        default:    pick_state_q <= PICK_IDLE;
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (check_issue)
      popped_score_q <= heap_top_score;
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      chosen_q <= 1'b0;
    else if (response_check_q && keep_victim)
      chosen_q <= 1'b1;
    else if (handover)
      chosen_q <= 1'b0;
  end

  always_ff @(posedge gated_clk) begin
    if (response_check_q && keep_victim) begin
      chosen_seg_q   <= rd_seg_q;
      chosen_score_q <= popped_score_q;
    end
  end

  // Victim in progress
  always_ff @(posedge gated_clk) begin
    if (rst)
      busy_q <= 1'b0;
    else if (handover)
      busy_q <= 1'b1;
    else if (victim_done || victim_abort)
      busy_q <= 1'b0;
  end

  always_ff @(posedge gated_clk) begin
    if (handover)
      busy_seg_q <= chosen_seg_q;
  end

  // Entry of a finished victim is written to zero
  logic [SEG_W-1:0] free_seg_q;

  always_ff @(posedge gated_clk) begin
    if (rst)
      free_valid_q <= 1'b0;
    else
      free_valid_q <= victim_done && busy_q;
  end

  always_ff @(posedge gated_clk) begin
    if (victim_done && busy_q)
      free_seg_q <= busy_seg_q;
  end

  assign free_valid   = free_valid_q;
  assign free_seg     = free_valid_q ? free_seg_q : '0;
  assign victim_valid = chosen_q;
  assign victim_seg   = chosen_q ? chosen_seg_q : '0;
  assign victim_score = chosen_q ? chosen_score_q : '0;

endmodule
