// ----------------------------------------------------------------
// segment_table.sv  Live count and seal time of every segment
// ----------------------------------------------------------------

module segment_table
  import otaru_pkg::*;
#(
  parameter int NUM_HEADS = 4
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  input  logic [NUM_HEADS-1:0]               st_valid,
  output logic [NUM_HEADS-1:0]               st_ready,
  input  logic [NUM_HEADS-1:0][2:0]          st_kind,
  input  logic [NUM_HEADS-1:0][SEG_W-1:0]    st_seg,
  input  logic [NUM_HEADS-1:0][UNITS_W-1:0]  st_units,
  input  logic [NUM_HEADS-1:0][TIME_W-1:0]   st_time,

  input  logic                               cst_valid,
  output logic                               cst_ready,
  input  logic [2:0]                         cst_kind,
  input  logic [SEG_W-1:0]                   cst_seg,
  input  logic [UNITS_W-1:0]                 cst_units,
  input  logic [TIME_W-1:0]                  cst_time,

  input  logic                               free_valid,
  input  logic [SEG_W-1:0]                   free_seg,

  input  logic                               rd_valid,
  output logic                               rd_ready,
  input  logic [SEG_W-1:0]                   rd_seg,
  output logic                               rd_resp,
  output logic [UNITS_W-1:0]                 rd_units,
  output logic [TIME_W-1:0]                  rd_time,

  output logic                               init_busy
);

  // Internal kind of a scheduler read
  localparam logic [2:0] KIND_READ = 3'd7;

  localparam int SOURCES = NUM_HEADS + 3;
  localparam int WORD_W  = TIME_W + UNITS_W;

  // Source order is the grant priority
  localparam int SOURCE_FREE    = 0;
  localparam int SOURCE_CONTROL = 1;
  localparam int SOURCE_HEAD    = 2;
  localparam int SOURCE_READ    = NUM_HEADS + 2;

  typedef struct packed {
    logic [2:0]         kind;
    logic [SEG_W-1:0]   seg;
    logic [UNITS_W-1:0] units;
    logic [TIME_W-1:0]  time_stamp;
  } operation_t;

  // ================================================================
  // Clock gate
  // ================================================================

  logic gated_clk;
  logic gate_enable;
  logic holding;
  logic pipeline_busy;
  logic init_busy_q;

  assign gate_enable = rst || init_busy_q || holding || pipeline_busy
                     || (st_valid != '0) || cst_valid || free_valid || rd_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ================================================================
  // Clear after reset
  // ================================================================

  logic [10:0] init_address_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      init_busy_q    <= 1'b1;
      init_address_q <= '0;
    end else if (init_busy_q) begin
      init_address_q <= init_address_q + 11'd1;
      if (init_address_q == 11'd2047)
        init_busy_q <= 1'b0;
    end
  end

  assign init_busy = init_busy_q;

  // ================================================================
  // Source holding registers
  // ================================================================

  logic [SOURCES-1:0] hold_valid;
  logic [SOURCES-1:0] grant;
  operation_t         hold_op [SOURCES];

  for (genvar head = 0; head < NUM_HEADS; head++) begin : g_head
    logic       valid_q;
    operation_t op_q;

    assign st_ready[head] = !valid_q;

    always_ff @(posedge gated_clk) begin
      if (rst)
        valid_q <= 1'b0;
      else if (st_valid[head] && !valid_q)
        valid_q <= 1'b1;
      else if (grant[SOURCE_HEAD+head])
        valid_q <= 1'b0;
    end

    always_ff @(posedge gated_clk) begin
      if (st_valid[head] && !valid_q)
        op_q <= '{kind: st_kind[head], seg: st_seg[head], units: st_units[head], time_stamp: st_time[head]};
    end

    assign hold_valid[SOURCE_HEAD+head] = valid_q;
    assign hold_op[SOURCE_HEAD+head]    = op_q;
  end

  // Control packets
  logic       control_valid_q;
  operation_t control_op_q;

  assign cst_ready = !control_valid_q;

  always_ff @(posedge gated_clk) begin
    if (rst)
      control_valid_q <= 1'b0;
    else if (cst_valid && !control_valid_q)
      control_valid_q <= 1'b1;
    else if (grant[SOURCE_CONTROL])
      control_valid_q <= 1'b0;
  end

  always_ff @(posedge gated_clk) begin
    if (cst_valid && !control_valid_q)
      control_op_q <= '{kind: cst_kind, seg: cst_seg, units: cst_units, time_stamp: cst_time};
  end

  assign hold_valid[SOURCE_CONTROL] = control_valid_q;
  assign hold_op[SOURCE_CONTROL]    = control_op_q;

  // Scheduler reads
  logic             read_valid_q;
  logic [SEG_W-1:0] read_seg_q;

  assign rd_ready = !read_valid_q;

  always_ff @(posedge gated_clk) begin
    if (rst)
      read_valid_q <= 1'b0;
    else if (rd_valid && !read_valid_q)
      read_valid_q <= 1'b1;
    else if (grant[SOURCE_READ])
      read_valid_q <= 1'b0;
  end

  always_ff @(posedge gated_clk) begin
    if (rd_valid && !read_valid_q)
      read_seg_q <= rd_seg;
  end

  assign hold_valid[SOURCE_READ] = read_valid_q;
  assign hold_op[SOURCE_READ]    = '{kind: KIND_READ, seg: read_seg_q, units: '0, time_stamp: '0};

  // Frees have no ready, so they wait in a two-entry queue
  logic [1:0]       free_count_q;
  logic [SEG_W-1:0] free_queue_q [2];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      free_count_q <= 2'd0;
    end else begin
      case ({free_valid, grant[SOURCE_FREE]})
        2'b10:   free_count_q <= free_count_q + 2'd1;
        2'b01:   free_count_q <= free_count_q - 2'd1;
        default: free_count_q <= free_count_q;
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (grant[SOURCE_FREE])
      free_queue_q[0] <= free_queue_q[1];
    if (free_valid && (free_count_q == 2'd0 || (free_count_q == 2'd1 && grant[SOURCE_FREE])))
      free_queue_q[0] <= free_seg;
    if (free_valid && free_count_q == (grant[SOURCE_FREE] ? 2'd2 : 2'd1))
      free_queue_q[1] <= free_seg;
  end

  assign hold_valid[SOURCE_FREE] = (free_count_q != 2'd0);
  assign hold_op[SOURCE_FREE]    = '{kind: ST_FREE, seg: free_queue_q[0], units: '0, time_stamp: '0};

  assign holding = (hold_valid != '0);

  // ================================================================
  // Pipeline: issue, read, modify, write
  // ================================================================

  typedef struct packed {
    logic [SEG_W-1:0]  seg;
    logic [WORD_W-1:0] word;
  } result_t;

  typedef struct packed {
    logic add;
    logic sub;
    logic seal;
    logic load;
  } kind_t;

  logic       issue_valid_q;
  operation_t issue_op_q;
  logic       read_stage_valid_q;
  logic       read_stage_sram_q;
  operation_t read_stage_op_q;
  logic       modify_valid_q;
  operation_t modify_op_q;
  logic       modify_forward_q;
  kind_t      modify_kind_q;
  logic [WORD_W-1:0] modify_data_q;
  logic       write_valid_q;
  result_t    write_q;
  logic       history1_valid_q;
  result_t    history1_q;

  logic issue_stall;
  logic issue_free;
  logic issue_sram_read;
  logic issue_needs_base;
  logic read_stage_writes;
  logic modify_writes;
  logic issue_moves;

  assign read_stage_writes = read_stage_valid_q && (read_stage_op_q.kind != KIND_READ);
  assign modify_writes     = modify_valid_q && (modify_op_q.kind != KIND_READ);

  // Matches of the issue entry with the writes ahead of it, taken when the
  // entry is loaded and shifted while it waits
  logic hit_read_q;
  logic hit_modify_q;
  logic hit_write_q;
  logic bank_write_q;

  // The base comes from the macro only when no write to the entry is in flight
  assign issue_needs_base = (issue_op_q.kind == ST_ADD) || (issue_op_q.kind == ST_SUB)
                          || (issue_op_q.kind == ST_SEAL) || (issue_op_q.kind == KIND_READ);
  assign issue_sram_read  = issue_needs_base && !hit_read_q && !hit_modify_q && !hit_write_q;

  // A read must wait while its bank takes a write
  assign issue_stall = issue_valid_q && issue_sram_read && bank_write_q;
  assign issue_free  = !issue_valid_q || !issue_stall;
  assign issue_moves = issue_valid_q && !issue_stall;

  // Fixed priority, chosen without regard to the stall
  logic [SOURCES-1:0] pick;

  always_comb begin
    pick = '0;
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (hold_valid[source]) begin
        pick = '0;
        pick[source] = 1'b1;
      end
    end
  end

  assign grant = (issue_free && !init_busy_q) ? pick : '0;

  // Matches with the stages ahead per source, in parallel with the pick
  logic [SOURCES-1:0] issue_match;
  logic [SOURCES-1:0] read_match;
  logic [SOURCES-1:0] modify_match;

  for (genvar source = 0; source < SOURCES; source++) begin : g_match
    assign issue_match[source]  = (hold_op[source].seg == issue_op_q.seg);
    assign read_match[source]   = (hold_op[source].seg == read_stage_op_q.seg);
    assign modify_match[source] = (hold_op[source].seg == modify_op_q.seg);
  end

  operation_t grant_op;

  always_comb begin
    grant_op = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (pick[source])
        grant_op |= hold_op[source];
    end
  end

  // Issue stage
  always_ff @(posedge gated_clk) begin
    if (rst)
      issue_valid_q <= 1'b0;
    else if (issue_free)
      issue_valid_q <= (grant != '0);
  end

  always_ff @(posedge gated_clk) begin
    if (grant != '0)
      issue_op_q <= grant_op;
  end

  always_ff @(posedge gated_clk) begin
    if (grant != '0) begin
      hit_read_q   <= issue_moves && (issue_op_q.kind != KIND_READ) && ((pick & issue_match) != '0);
      hit_modify_q <= read_stage_writes && ((pick & read_match) != '0);
      hit_write_q  <= modify_writes && ((pick & modify_match) != '0);
      bank_write_q <= modify_writes && (modify_op_q.seg[1:0] == grant_op.seg[1:0]);
    end else if (issue_valid_q) begin
      hit_read_q   <= 1'b0;
      hit_modify_q <= hit_read_q;
      hit_write_q  <= hit_modify_q;
      bank_write_q <= modify_writes && (modify_op_q.seg[1:0] == issue_op_q.seg[1:0]);
    end
  end

  // Read stage

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_stage_valid_q <= 1'b0;
      read_stage_sram_q  <= 1'b0;
    end else begin
      read_stage_valid_q <= issue_moves;
      read_stage_sram_q  <= issue_moves && issue_sram_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue_moves)
      read_stage_op_q <= issue_op_q;
  end

  // Capture the bank's read data and find the writes still in flight
  logic [3:0][WORD_W-1:0] bank_rdata;

  // Older writes are folded in here, so the modify stage picks between the
  // newest write and this register alone
  logic forward_write;
  logic forward_history;

  assign forward_write   = write_valid_q && (write_q.seg == read_stage_op_q.seg);
  assign forward_history = history1_valid_q && (history1_q.seg == read_stage_op_q.seg);

  always_ff @(posedge gated_clk) begin
    if (read_stage_sram_q || forward_write || forward_history) begin
      if (forward_write)
        modify_data_q <= write_q.word;
      else if (forward_history)
        modify_data_q <= history1_q.word;
      else
        modify_data_q <= bank_rdata[read_stage_op_q.seg[1:0]];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      modify_valid_q <= 1'b0;
    else
      modify_valid_q <= read_stage_valid_q;
  end

  always_ff @(posedge gated_clk) begin
    if (read_stage_valid_q) begin
      modify_op_q      <= read_stage_op_q;
      modify_forward_q <= modify_writes && (modify_op_q.seg == read_stage_op_q.seg);
      modify_kind_q    <= '{add:  read_stage_op_q.kind == ST_ADD,
                            sub:  read_stage_op_q.kind == ST_SUB,
                            seal: read_stage_op_q.kind == ST_SEAL,
                            load: read_stage_op_q.kind == ST_LOAD};
    end
  end

  // Modify stage
  logic [WORD_W-1:0]  base;
  logic [UNITS_W-1:0] base_units;
  logic [TIME_W-1:0]  base_time;
  logic [UNITS_W-1:0] sum;
  logic [UNITS_W:0]   difference;
  logic [WORD_W-1:0]  result;

  assign base       = modify_forward_q ? write_q.word : modify_data_q;
  assign base_units = base[UNITS_W-1:0];
  assign base_time  = base[WORD_W-1:UNITS_W];
  assign sum        = base_units + modify_op_q.units;
  assign difference = {1'b0, base_units} - {1'b0, modify_op_q.units};

  always_comb begin
    result = '0;
    if (modify_kind_q.add)
      result = {base_time, sum};
    if (modify_kind_q.sub)
      result = {base_time, difference[UNITS_W] ? UNITS_W'(0) : difference[UNITS_W-1:0]};
    if (modify_kind_q.seal)
      result = {modify_op_q.time_stamp, base_units};
    if (modify_kind_q.load)
      result = {modify_op_q.time_stamp, modify_op_q.units};
  end

  // Write stage and the two older writes kept for forwarding
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_valid_q    <= 1'b0;
      history1_valid_q <= 1'b0;
    end else begin
      write_valid_q    <= modify_writes;
      history1_valid_q <= write_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (modify_writes)
      write_q <= '{seg: modify_op_q.seg, word: result};
    if (write_valid_q)
      history1_q <= write_q;
  end

  // Read response
  logic               response_q;
  logic [UNITS_W-1:0] response_units_q;
  logic [TIME_W-1:0]  response_time_q;

  always_ff @(posedge gated_clk) begin
    if (rst)
      response_q <= 1'b0;
    else
      response_q <= modify_valid_q && (modify_op_q.kind == KIND_READ);
  end

  always_ff @(posedge gated_clk) begin
    if (modify_valid_q && modify_op_q.kind == KIND_READ) begin
      response_units_q <= base_units;
      response_time_q  <= base_time;
    end
  end

  assign rd_resp  = response_q;
  assign rd_units = response_q ? response_units_q : '0;
  assign rd_time  = response_q ? response_time_q : '0;

  assign pipeline_busy = issue_valid_q || read_stage_valid_q || modify_valid_q || write_valid_q
                       || history1_valid_q || response_q;

  // ================================================================
  // Banks: segment bits 1:0 pick the bank, so a scan visits all four
  // ================================================================

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        write_here;
    logic        read_here;
    logic [38:0] rdata;

    assign write_here = write_valid_q && (write_q.seg[1:0] == 2'(bank));
    assign read_here  = issue_moves && issue_sram_read && (issue_op_q.seg[1:0] == 2'(bank));

    // Each bank has a gate of its own on the root's enable, because the
    // layout places it beside the macro, far from the root gate
    logic bank_clk;

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    sram_segment u_sram (
      .clk   (bank_clk),
      .ce    (init_busy_q || write_here || read_here),
      .we    (init_busy_q || write_here),
      .addr  (init_busy_q ? init_address_q : (write_here ? write_q.seg[SEG_W-1:2] : issue_op_q.seg[SEG_W-1:2])),
      .wdata (init_busy_q ? 39'd0 : write_q.word),
      .rdata (rdata)
    );

    assign bank_rdata[bank] = rdata;
  end

endmodule
