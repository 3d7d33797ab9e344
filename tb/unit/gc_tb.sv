// ----------------------------------------------------------------
// gc_tb.sv  Unit testbench of segment table, heap and scheduler
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module gc_tb;
  import otaru_pkg::*;

  localparam int NUM_HEADS = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   errors = 0;
  int   seed = 1;

  always #0.476 clk = !clk;

  // Watchdog
  initial begin
    #20ms;
    $display("FAIL watchdog");
    $finish;
  end

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("ERROR %0t %s", $time, message);
  endtask

  // ================================================================
  // Heap reference model
  // ================================================================

  typedef struct packed {
    logic [SCORE_W-1:0] score;
    logic [SEG_W-1:0]   seg;
  } entry_t;

  class heap_model;
    entry_t node [256];
    int     count;

    function new();
      clear();
    endfunction

    function void clear();
      for (int index = 0; index < 256; index++)
        node[index] = '0;
      count = 0;
    endfunction

    function bit vacant(int index);
      if (index > 255)
        return 1'b0;
      return node[index].score == 0 || vacant(2 * index) || vacant(2 * index + 1);
    endfunction

    function void push(entry_t item);
      int     index;
      bit     full;
      entry_t swap;
      if (item.score == 0)
        return;
      full  = (count == 255);
      index = 1;
      forever begin
        if (node[index].score == 0) begin
          node[index] = item;
          count++;
          return;
        end
        if (item.score > node[index].score) begin
          swap        = node[index];
          node[index] = item;
          item        = swap;
        end
        if (index >= 128)
          return;
        if (!full)
          index = vacant(2 * index) ? 2 * index : 2 * index + 1;
        else
          index = (node[2 * index + 1].score < node[2 * index].score) ? 2 * index + 1 : 2 * index;
      end
    endfunction

    // Pop is a replace with an empty item
    function void replace(entry_t item);
      int index;
      int child;
      if (item.score != 0 && count == 0)
        count++;
      else if (item.score == 0 && count != 0)
        count--;
      index = 1;
      forever begin
        if (index >= 128) begin
          node[index] = item.score != 0 ? item : '0;
          return;
        end
        child = (node[2 * index + 1].score > node[2 * index].score) ? 2 * index + 1 : 2 * index;
        if (item.score >= node[child].score) begin
          node[index] = item.score != 0 ? item : '0;
          return;
        end
        node[index] = node[child];
        index       = child;
      end
    endfunction

    function entry_t pop();
      entry_t top;
      top = node[1];
      replace('0);
      return top;
    endfunction
  endclass

  // ================================================================
  // Heap alone
  // ================================================================

  logic               heap_op_valid = 1'b0;
  logic               heap_op_ready;
  logic [1:0]         heap_op_kind = '0;
  logic [SCORE_W-1:0] heap_op_score = '0;
  logic [SEG_W-1:0]   heap_op_seg = '0;
  logic               heap_top_valid;
  logic [SCORE_W-1:0] heap_top_score;
  logic [SEG_W-1:0]   heap_top_seg;
  logic [7:0]         heap_count;

  victim_heap u_heap (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .op_valid  (heap_op_valid),
    .op_ready  (heap_op_ready),
    .op_kind   (heap_op_kind),
    .op_score  (heap_op_score),
    .op_seg    (heap_op_seg),
    .top_valid (heap_top_valid),
    .top_score (heap_top_score),
    .top_seg   (heap_top_seg),
    .count     (heap_count)
  );

  heap_model heap_reference = new();
  int        heap_ops = 0;
  int        heap_checks = 0;

  // The root and count must match whenever an op can be taken
  always @(posedge clk) begin
    if (!rst && heap_op_ready) begin
      heap_checks++;
      if (heap_count != 8'(heap_reference.count))
        fail($sformatf("heap count %0d, model %0d", heap_count, heap_reference.count));
      if (heap_top_valid != (heap_reference.node[1].score != 0)
          || (heap_top_valid && {heap_top_score, heap_top_seg} != heap_reference.node[1]))
        fail($sformatf("heap top %0d/%0d, model %0d/%0d", heap_top_score, heap_top_seg,
                       heap_reference.node[1].score, heap_reference.node[1].seg));
    end
  end

  // Drivers change inputs at the falling edge and sample ready there
  task automatic heap_op(input logic [1:0] kind, input int score, input int seg);
    bit taken;
    heap_op_valid = 1'b1;
    heap_op_kind  = kind;
    heap_op_score = SCORE_W'(score);
    heap_op_seg   = SEG_W'(seg);
    do begin
      taken = heap_op_ready;
      @(negedge clk);
    end while (!taken);
    case (kind)
      2'd0:    heap_reference.push('{score: SCORE_W'(score), seg: SEG_W'(seg)});
      2'd1:    void'(heap_reference.pop());
      2'd2:    heap_reference.replace('{score: SCORE_W'(score), seg: SEG_W'(seg)});
      default: heap_reference.clear();
    endcase
    heap_ops++;
    heap_op_valid = 1'b0;
    repeat ($urandom_range(0, 2)) @(negedge clk);
  endtask

  task automatic heap_test();
    int kind;
    @(negedge clk);
    // Fill past full with many equal scores, then mix
    for (int step = 0; step < 3000; step++) begin
      kind = $urandom_range(0, 99);
      if (step < 600) begin
        if (kind < 85)
          heap_op(2'd0, $urandom_range(1, 40), $urandom_range(0, 8191));
        else if (kind < 95)
          heap_op(2'd1, 0, 0);
        else
          heap_op(2'd2, $urandom_range(0, 40), $urandom_range(0, 8191));
      end else begin
        if (kind < 50)
          heap_op(2'd0, $urandom_range(1, 32767), $urandom_range(0, 8191));
        else if (kind < 90)
          heap_op(2'd1, 0, 0);
        else if (kind < 99)
          heap_op(2'd2, $urandom_range(0, 32767), $urandom_range(0, 8191));
        else
          heap_op(2'd3, 0, 0);
      end
    end
    // Full of equal scores, so pushes and drops meet ties at every level
    heap_op(2'd3, 0, 0);
    for (int step = 0; step < 600; step++)
      heap_op(2'd0, $urandom_range(1, 4), $urandom_range(0, 8191));
    while (heap_reference.count > 0)
      heap_op(2'd1, 0, 0);
    // Full again, then drain
    for (int step = 0; step < 400; step++)
      heap_op(2'd0, $urandom_range(1, 9), $urandom_range(0, 8191));
    while (heap_reference.count > 0)
      heap_op(2'd1, 0, 0);
    heap_op(2'd1, 0, 0);
    repeat (20) @(posedge clk);
    $display("heap: %0d ops, %0d checks", heap_ops, heap_checks);
  endtask

  // ================================================================
  // Segment table alone
  // ================================================================

  logic [NUM_HEADS-1:0]              st_valid = '0;
  logic [NUM_HEADS-1:0]              st_ready;
  logic [NUM_HEADS-1:0][2:0]         st_kind;
  logic [NUM_HEADS-1:0][SEG_W-1:0]   st_seg;
  logic [NUM_HEADS-1:0][UNITS_W-1:0] st_units;
  logic [NUM_HEADS-1:0][TIME_W-1:0]  st_time;
  logic               cst_valid = 1'b0;
  logic               cst_ready;
  logic [2:0]         cst_kind;
  logic [SEG_W-1:0]   cst_seg;
  logic [UNITS_W-1:0] cst_units;
  logic [TIME_W-1:0]  cst_time;
  logic               free_valid = 1'b0;
  logic [SEG_W-1:0]   free_seg = '0;
  logic               rd_valid = 1'b0;
  logic               rd_ready;
  logic [SEG_W-1:0]   rd_seg;
  logic               rd_resp;
  logic [UNITS_W-1:0] rd_units;
  logic [TIME_W-1:0]  rd_time;
  logic               init_busy;

  segment_table #(
    .NUM_HEADS (NUM_HEADS)
  ) u_table (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .st_valid   (st_valid),
    .st_ready   (st_ready),
    .st_kind    (st_kind),
    .st_seg     (st_seg),
    .st_units   (st_units),
    .st_time    (st_time),
    .cst_valid  (cst_valid),
    .cst_ready  (cst_ready),
    .cst_kind   (cst_kind),
    .cst_seg    (cst_seg),
    .cst_units  (cst_units),
    .cst_time   (cst_time),
    .free_valid (free_valid),
    .free_seg   (free_seg),
    .rd_valid   (rd_valid),
    .rd_ready   (rd_ready),
    .rd_seg     (rd_seg),
    .rd_resp    (rd_resp),
    .rd_units   (rd_units),
    .rd_time    (rd_time),
    .init_busy  (init_busy)
  );

  // The model applies each operation in the order the table issues it
  logic [UNITS_W-1:0] table_units [8192];
  logic [TIME_W-1:0]  table_time  [8192];
  logic [TIME_W+UNITS_W-1:0] expected_reads [$];
  int table_ops = 0;
  int table_reads = 0;

  always @(posedge clk) begin
    if (!rst && u_table.issue_moves) begin
      automatic int seg = int'(u_table.issue_op_q.seg);
      table_ops++;
      case (u_table.issue_op_q.kind)
        ST_ADD:  table_units[seg] = table_units[seg] + u_table.issue_op_q.units;
        ST_SUB:  table_units[seg] = (table_units[seg] > u_table.issue_op_q.units)
                                    ? table_units[seg] - u_table.issue_op_q.units : '0;
        ST_SEAL: table_time[seg] = u_table.issue_op_q.time_stamp;
        ST_LOAD: begin
          table_units[seg] = u_table.issue_op_q.units;
          table_time[seg]  = u_table.issue_op_q.time_stamp;
        end
        ST_OPEN, ST_FREE: begin
          table_units[seg] = '0;
          table_time[seg]  = '0;
        end
        default: expected_reads.push_back({table_time[seg], table_units[seg]});
      endcase
    end
    if (!rst && rd_resp) begin
      table_reads++;
      if (expected_reads.size() == 0)
        fail("table response without a read");
      else if ({rd_time, rd_units} != expected_reads.pop_front())
        fail($sformatf("table read %0d/%0d wrong", rd_units, rd_time));
    end
  end

  task automatic head_driver(input int head, input int operations, input int seg_range);
    bit taken;
    for (int step = 0; step < operations; step++) begin
      st_valid[head] = 1'b1;
      st_kind[head]  = (step % 7 == 0) ? ST_OPEN : (step % 7 == 6) ? ST_SEAL : ST_ADD;
      st_seg[head]   = SEG_W'($urandom_range(0, seg_range));
      st_units[head] = UNITS_W'($urandom_range(1, 65));
      st_time[head]  = TIME_W'($urandom_range(1, 65535));
      do begin
        taken = st_ready[head];
        @(negedge clk);
      end while (!taken);
      st_valid[head] = 1'b0;
      repeat ($urandom_range(0, 1)) @(negedge clk);
    end
  endtask

  task automatic control_driver(input int operations, input int seg_range);
    bit taken;
    for (int step = 0; step < operations; step++) begin
      cst_valid = 1'b1;
      cst_kind  = (step % 3 == 0) ? ST_LOAD : ST_SUB;
      cst_seg   = SEG_W'($urandom_range(0, seg_range));
      cst_units = UNITS_W'($urandom_range(0, 400));
      cst_time  = TIME_W'($urandom_range(0, 65535));
      do begin
        taken = cst_ready;
        @(negedge clk);
      end while (!taken);
      cst_valid = 1'b0;
      repeat ($urandom_range(0, 2)) @(negedge clk);
    end
  endtask

  task automatic read_driver(input int operations, input int seg_range);
    bit taken;
    for (int step = 0; step < operations; step++) begin
      rd_valid = 1'b1;
      rd_seg   = SEG_W'($urandom_range(0, seg_range));
      do begin
        taken = rd_ready;
        @(negedge clk);
      end while (!taken);
      rd_valid = 1'b0;
      repeat ($urandom_range(0, 1)) @(negedge clk);
    end
  endtask

  task automatic free_driver(input int operations, input int seg_range);
    for (int step = 0; step < operations; step++) begin
      repeat ($urandom_range(3, 20)) @(negedge clk);
      free_valid = 1'b1;
      free_seg   = SEG_W'($urandom_range(0, seg_range));
      @(negedge clk);
      free_valid = 1'b0;
    end
  endtask

  task automatic table_test();
    // Cleared after reset
    for (int seg = 0; seg < 8192; seg++) begin
      table_units[seg] = '0;
      table_time[seg]  = '0;
    end
    @(negedge clk);
    if (!init_busy)
      fail("table not clearing after reset");
    while (init_busy)
      @(negedge clk);
    read_driver(64, 8191);
    // Few entries, so back-to-back updates of one entry and bank conflicts are common
    fork
      head_driver(0, 1500, 11);
      head_driver(1, 1500, 11);
      head_driver(2, 1500, 7);
      head_driver(3, 1500, 35);
      control_driver(800, 11);
      read_driver(1500, 11);
      free_driver(100, 11);
    join
    for (int seg = 0; seg < 36; seg++)
      read_driver(1, seg);
    repeat (20) @(posedge clk);
    if (expected_reads.size() != 0)
      fail("table reads unanswered");
    $display("table: %0d ops, %0d reads checked", table_ops, table_reads);
  endtask

  // ================================================================
  // Scheduler with its own table and heap
  // ================================================================

  logic               gc_enable = 1'b0;
  logic               rebuild_req = 1'b0;
  logic [15:0]        rebuild_period = '0;
  logic [TIME_W-1:0]  now = 16'd3000;
  logic               sys_cst_valid = 1'b0;
  logic               sys_cst_ready;
  logic [2:0]         sys_cst_kind;
  logic [SEG_W-1:0]   sys_cst_seg;
  logic [UNITS_W-1:0] sys_cst_units;
  logic [TIME_W-1:0]  sys_cst_time;
  logic               sys_rd_valid;
  logic               sys_rd_ready;
  logic [SEG_W-1:0]   sys_rd_seg;
  logic               sys_rd_resp;
  logic [UNITS_W-1:0] sys_rd_units;
  logic [TIME_W-1:0]  sys_rd_time;
  logic               sys_free_valid;
  logic [SEG_W-1:0]   sys_free_seg;
  logic               sys_init_busy;
  logic               sys_op_valid;
  logic               sys_op_ready;
  logic [1:0]         sys_op_kind;
  logic [SCORE_W-1:0] sys_op_score;
  logic [SEG_W-1:0]   sys_op_seg;
  logic               sys_top_valid;
  logic [SCORE_W-1:0] sys_top_score;
  logic [SEG_W-1:0]   sys_top_seg;
  logic [7:0]         sys_count;
  logic               victim_valid;
  logic               victim_ready = 1'b0;
  logic [SEG_W-1:0]   victim_seg;
  logic [SCORE_W-1:0] victim_score;
  logic               victim_done = 1'b0;
  logic               victim_abort = 1'b0;
  logic [NUM_HEADS-1:0] sys_st_ready;

  segment_table #(
    .NUM_HEADS (NUM_HEADS)
  ) u_sys_table (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .st_valid   ('0),
    .st_ready   (sys_st_ready),
    .st_kind    ('0),
    .st_seg     ('0),
    .st_units   ('0),
    .st_time    ('0),
    .cst_valid  (sys_cst_valid),
    .cst_ready  (sys_cst_ready),
    .cst_kind   (sys_cst_kind),
    .cst_seg    (sys_cst_seg),
    .cst_units  (sys_cst_units),
    .cst_time   (sys_cst_time),
    .free_valid (sys_free_valid),
    .free_seg   (sys_free_seg),
    .rd_valid   (sys_rd_valid),
    .rd_ready   (sys_rd_ready),
    .rd_seg     (sys_rd_seg),
    .rd_resp    (sys_rd_resp),
    .rd_units   (sys_rd_units),
    .rd_time    (sys_rd_time),
    .init_busy  (sys_init_busy)
  );

  victim_heap u_sys_heap (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .op_valid  (sys_op_valid),
    .op_ready  (sys_op_ready),
    .op_kind   (sys_op_kind),
    .op_score  (sys_op_score),
    .op_seg    (sys_op_seg),
    .top_valid (sys_top_valid),
    .top_score (sys_top_score),
    .top_seg   (sys_top_seg),
    .count     (sys_count)
  );

  gc_scheduler u_scheduler (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .gc_enable      (gc_enable),
    .rebuild_req    (rebuild_req),
    .rebuild_period (rebuild_period),
    .now            (now),
    .rd_valid       (sys_rd_valid),
    .rd_ready       (sys_rd_ready),
    .rd_seg         (sys_rd_seg),
    .rd_resp        (sys_rd_resp),
    .rd_units       (sys_rd_units),
    .rd_time        (sys_rd_time),
    .free_valid     (sys_free_valid),
    .free_seg       (sys_free_seg),
    .heap_op_valid  (sys_op_valid),
    .heap_op_ready  (sys_op_ready),
    .heap_op_kind   (sys_op_kind),
    .heap_op_score  (sys_op_score),
    .heap_op_seg    (sys_op_seg),
    .heap_top_valid (sys_top_valid),
    .heap_top_score (sys_top_score),
    .heap_top_seg   (sys_top_seg),
    .victim_valid   (victim_valid),
    .victim_ready   (victim_ready),
    .victim_seg     (victim_seg),
    .victim_score   (victim_score),
    .victim_done    (victim_done),
    .victim_abort   (victim_abort)
  );

  logic [UNITS_W-1:0] sys_units [8192];
  logic [TIME_W-1:0]  sys_time  [8192];
  heap_model          sys_reference = new();
  logic [TIME_W-1:0]  model_rebuild_start = '0;
  int                 model_busy_seg = -1;
  int                 model_chosen_seg = -1;
  int                 victims_checked = 0;

  function automatic logic [SCORE_W-1:0] model_score(int seg);
    logic [7:0]        utilization;
    logic [TIME_W-1:0] age;
    utilization = sys_units[seg][22] ? 8'd255 : sys_units[seg][21:14];
    age         = now - sys_time[seg];
    return SCORE_W'(benefit(utilization)) * SCORE_W'((age > 127) ? 127 : age);
  endfunction

  function automatic void model_rebuild();
    logic [SCORE_W-1:0] score;
    sys_reference.clear();
    model_rebuild_start = now;
    for (int seg = 0; seg < 8192; seg++) begin
      score = model_score(seg);
      if (sys_time[seg] != 0 && score != 0 && seg != model_busy_seg && seg != model_chosen_seg)
        sys_reference.push('{score: score, seg: SEG_W'(seg)});
    end
  endfunction

  // Pops of the model until one passes the check, as the scheduler does
  function automatic entry_t model_choose();
    entry_t top;
    while (sys_reference.count > 0) begin
      top = sys_reference.pop();
      if (sys_time[top.seg] != 0
          && TIME_W'(now - sys_time[top.seg]) >= TIME_W'(now - model_rebuild_start))
        return top;
    end
    return '0;
  endfunction

  // Each new chosen victim is compared when the scheduler picks it
  logic chosen_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      if (u_scheduler.chosen_q && !chosen_seen) begin
        automatic entry_t expected = model_choose();
        victims_checked++;
        if (expected.score == 0)
          fail("scheduler chose a victim the model did not");
        else if (victim_seg != expected.seg || victim_score != expected.score)
          fail($sformatf("victim %0d/%0d, model %0d/%0d", victim_seg, victim_score,
                         expected.seg, expected.score));
        model_chosen_seg = int'(victim_seg);
      end
      chosen_seen <= u_scheduler.chosen_q;
    end
  end

  task automatic sys_load(input int seg, input int units, input int seal);
    bit taken;
    sys_cst_valid = 1'b1;
    sys_cst_kind  = ST_LOAD;
    sys_cst_seg   = SEG_W'(seg);
    sys_cst_units = UNITS_W'(units);
    sys_cst_time  = TIME_W'(seal);
    do begin
      taken = sys_cst_ready;
      @(negedge clk);
    end while (!taken);
    sys_cst_valid = 1'b0;
    sys_units[seg] = UNITS_W'(units);
    sys_time[seg]  = TIME_W'(seal);
  endtask

  task automatic sys_wait_idle();
    repeat (4) @(posedge clk);
    while (u_scheduler.rebuild_state_q != 0 || u_scheduler.pick_state_q != 0
           || u_scheduler.rebuild_pending_q || sys_op_valid || !sys_op_ready)
      @(posedge clk);
    repeat (20) @(posedge clk);
  endtask

  task automatic sys_rebuild();
    @(negedge clk);
    rebuild_req = 1'b1;
    model_rebuild();
    @(negedge clk);
    rebuild_req = 1'b0;
    sys_wait_idle();
    if (sys_count != 8'(sys_reference.count))
      fail($sformatf("rebuild gave %0d entries, model %0d", sys_count, sys_reference.count));
  endtask

  // The relocator takes the chosen victim and finishes or aborts it
  task automatic take_victim(input bit abort);
    int seg;
    bit taken;
    @(negedge clk);
    victim_ready = 1'b1;
    do begin
      taken = victim_valid;
      seg   = int'(victim_seg);
      @(negedge clk);
    end while (!taken);
    victim_ready = 1'b0;
    model_busy_seg   = seg;
    model_chosen_seg = -1;
    repeat ($urandom_range(2, 30)) @(negedge clk);
    if (abort)
      victim_abort = 1'b1;
    else
      victim_done = 1'b1;
    @(negedge clk);
    victim_abort = 1'b0;
    victim_done  = 1'b0;
    if (!abort) begin
      sys_units[seg] = '0;
      sys_time[seg]  = '0;
    end
    model_busy_seg = -1;
  endtask

  task automatic scheduler_test();
    int seg;
    for (int index = 0; index < 8192; index++) begin
      sys_units[index] = '0;
      sys_time[index]  = '0;
    end
    while (sys_init_busy)
      @(negedge clk);

    // About 700 sealed segments, some sealed this tick, full or young
    for (int step = 0; step < 700; step++) begin
      seg = $urandom_range(0, 8191);
      sys_load(seg, $urandom_range(0, 1) ? $urandom_range(0, 1 << 23) : $urandom_range(0, 1 << 20),
               (step % 50 == 0) ? 3000 : (step % 31 == 0) ? 0 : $urandom_range(2800, 3000));
    end
    sys_rebuild();

    // Victims: some finish, some abort, and the follower is chosen meanwhile
    gc_enable = 1'b1;
    for (int step = 0; step < 40; step++)
      take_victim(step % 5 == 4);

    // Entries changed after the rebuild are discarded
    gc_enable = 1'b0;
    sys_wait_idle();
    @(negedge clk);
    now = 16'd3010;
    for (int step = 0; step < 60; step++) begin
      seg = int'(sys_reference.node[$urandom_range(1, 200)].seg);
      if (seg != model_busy_seg && seg != model_chosen_seg)
        sys_load(seg, 1000, (step % 3 == 0) ? 0 : (step % 3 == 1) ? 3005 : 3000);
    end
    gc_enable = 1'b1;
    for (int step = 0; step < 40; step++)
      take_victim(1'b0);

    // Rebuild with a victim in progress and one chosen
    begin
      bit taken;
      @(negedge clk);
      victim_ready = 1'b1;
      do begin
        taken = victim_valid;
        model_busy_seg = int'(victim_seg);
        @(negedge clk);
      end while (!taken);
      model_chosen_seg = -1;
      victim_ready = 1'b0;
    end
    repeat (40) @(negedge clk);
    gc_enable = 1'b0;
    sys_wait_idle();
    sys_rebuild();
    @(negedge clk);
    victim_done = 1'b1;
    @(negedge clk);
    victim_done = 1'b0;
    sys_units[model_busy_seg] = '0;
    sys_time[model_busy_seg]  = '0;
    model_busy_seg = -1;

    // Periodic rebuild after five ticks
    @(negedge clk);
    rebuild_period = 16'd5;
    now = now + 16'd4;
    repeat (20) @(negedge clk);
    if (u_scheduler.rebuild_state_q != 0)
      fail("periodic rebuild too early");
    now = now + 16'd5;
    model_rebuild();
    sys_wait_idle();
    rebuild_period = 16'd0;
    if (sys_count != 8'(sys_reference.count))
      fail($sformatf("periodic rebuild gave %0d entries, model %0d", sys_count, sys_reference.count));

    // Drain the heap into victims
    gc_enable = 1'b1;
    forever begin
      int idle_cycles = 0;
      while (!victim_valid && idle_cycles < 200) begin
        @(posedge clk);
        idle_cycles++;
      end
      if (!victim_valid)
        break;
      take_victim(1'b0);
    end
    sys_wait_idle();
    if (sys_reference.count != 0 && model_choose().score != 0)
      fail("model has victims left");
    $display("scheduler: %0d victims checked", victims_checked);
  endtask

  // ================================================================
  // Sequence
  // ================================================================

  // No output may be unknown once reset has fallen
  always @(posedge clk) begin
    if (!rst) begin
      if ($isunknown({heap_op_ready, heap_top_valid, heap_top_score, heap_top_seg, heap_count}))
        fail("heap output unknown");
      if ($isunknown({st_ready, cst_ready, rd_ready, rd_resp, rd_units, rd_time, init_busy}))
        fail("table output unknown");
      if ($isunknown({sys_rd_valid, sys_rd_seg, sys_free_valid, sys_free_seg, sys_op_valid, sys_op_kind,
                      sys_op_score, sys_op_seg, victim_valid, victim_seg, victim_score}))
        fail("scheduler output unknown");
    end
  end

  // No SRAM enable without an access in idle
  always @(posedge clk) begin
    if (!rst && !u_sys_table.init_busy_q && !u_sys_table.pipeline_busy
        && u_sys_table.g_bank[0].u_sram.ce)
      fail("segment table macro enabled in idle");
  end

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    repeat (20) @(posedge clk);
    rst <= 1'b0;
    fork
      heap_test();
      table_test();
      scheduler_test();
    join
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
