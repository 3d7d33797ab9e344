// ----------------------------------------------------------------
// cfg_regs.sv  Registers, grant FIFO, timestamp, control packets
// ----------------------------------------------------------------

module cfg_regs
  import otaru_pkg::*;
#(
  parameter int NUM_HEADS = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Control packets
  input  logic                 ctl_valid,
  output logic                 ctl_ready,
  input  logic [255:0]         ctl_beat,
  input  logic                 count_unknown,
  input  logic                 count_malformed,
  output logic                 seq_load,
  output logic [SEQ_W-1:0]     seq_value,

  // Register fields
  output logic                 gc_enable,
  output logic                 rebuild_req,
  output logic [15:0]          rebuild_period,
  output logic [19:0]          idle_seal_cycles,
  output logic [39:0]          map_base,
  output logic [TIME_W-1:0]    now,
  output logic                 flush_req,

  // Segment grants
  input  logic [NUM_HEADS-1:0] seg_req,
  output logic [NUM_HEADS-1:0] seg_gnt,
  output logic [SEG_W-1:0]     seg_gnt_seg,

  // Victim answers and ends
  output logic                 vans_valid,
  output logic                 vans_abort,
  output logic                 vend_valid,
  output logic [SEG_W-1:0]     vend_seg,
  output logic [14:0]          vend_pages,

  // Segment table operations
  output logic                 cst_valid,
  input  logic                 cst_ready,
  output logic [2:0]           cst_kind,
  output logic [SEG_W-1:0]     cst_seg,
  output logic [UNITS_W-1:0]   cst_units,
  output logic [TIME_W-1:0]    cst_time,

  // Notices
  output logic                 cnot_valid,
  input  logic                 cnot_ready,
  output logic [127:0]         cnot_data,

  // Status
  input  logic [7:0]           stat_heap_count,
  input  logic                 stat_victim_busy,
  input  logic [SEG_W-1:0]     stat_victim_seg,
  input  logic [14:0]          stat_victim_pages,
  input  logic [15:0]          stat_victim_errors
);

  localparam logic [3:0] GRANTS_FULL = 4'(GRANT_ENTRIES);
  localparam logic [3:0] LOW_WATER   = 4'(NUM_HEADS);
  localparam int         HEAD_W      = (NUM_HEADS > 4) ? 3 : 2;

  // ================================================================
  // Root clock gate
  // ================================================================

  logic gated_clk;
  logic unit_busy;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (unit_busy | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ================================================================
  // Packet decode
  // ================================================================

  logic [7:0]         opcode;
  logic [7:0]         address;
  logic [63:0]        value;
  logic [SEG_W-1:0]   packet_seg;
  logic [UNITS_W-1:0] packet_units;
  logic [SEQ_W-1:0]   packet_sequence;

  assign opcode          = ctl_beat[7:0];
  assign address         = ctl_beat[15:8];
  assign value           = ctl_beat[127:64];
  assign packet_seg      = ctl_beat[28:16];
  assign packet_units    = ctl_beat[54:32];
  assign packet_sequence = ctl_beat[159:128];  // put by the parser

  logic        grants_full;
  logic        notice_free;
  logic        notice_pending;
  logic        table_free;
  logic        accept;
  logic        write_packet;
  logic        read_packet;
  logic        grant_packet;
  logic        grant_push;
  logic        grant_discard;
  logic        table_packet;

  // A notice from a packet waits for the event notices, which are
  // raised once and must not be lost
  assign notice_free = ~cnot_valid & ~notice_pending;
  assign table_free  = ~cst_valid | cst_ready;

  always_comb begin
    case (opcode)
      OP_REG_READ : ctl_ready = notice_free;
      OP_GRANT    : ctl_ready = ~grants_full | notice_free;
      OP_RELEASE  : ctl_ready = table_free;
      OP_SEG_LOAD : ctl_ready = table_free;
      default     : ctl_ready = 1'b1;
    endcase
  end

  assign accept        = ctl_valid & ctl_ready;
  assign write_packet  = accept & (opcode == OP_REG_WRITE);
  assign read_packet   = accept & (opcode == OP_REG_READ);
  assign grant_packet  = accept & (opcode == OP_GRANT);
  assign grant_push    = grant_packet & ~grants_full;
  assign grant_discard = grant_packet & grants_full;
  assign table_packet  = accept & ((opcode == OP_RELEASE) | (opcode == OP_SEG_LOAD));

  // Same-cycle strobes, so that a put or a record after the packet sees them
  assign seq_load  = write_packet & (address == REG_SEQUENCE);
  assign seq_value = value[SEQ_W-1:0];
  assign flush_req = accept & (opcode == OP_FLUSH);

  // ================================================================
  // Registers
  // ================================================================

  logic [23:0] tick_period;
  logic [25:0] map_base_field;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      gc_enable        <= 1'b0;
      idle_seal_cycles <= '0;
      tick_period      <= '0;
      map_base_field   <= '0;
      rebuild_period   <= '0;
    end else if (write_packet) begin
      case (address)
        REG_CONTROL   : gc_enable        <= value[0];
        REG_IDLE_SEAL : idle_seal_cycles <= value[19:0];
        REG_TICK      : tick_period      <= value[23:0];
        REG_MAP_BASE  : map_base_field   <= value[39:14];
        REG_REBUILD   : rebuild_period   <= value[15:0];
        default       : ;
      endcase
    end
  end

  assign map_base = {map_base_field, 14'd0};

  // ================================================================
  // Timestamp
  // ================================================================

  // The tick counter and the timestamp run on the free clock, because
  // time must advance while the unit is idle
  logic [23:0] tick_left;
  logic        time_write;
  logic        tick_write;
  logic        tick_due;

  assign time_write = write_packet & (address == REG_TIME);
  assign tick_write = write_packet & (address == REG_TICK);
  assign tick_due   = (tick_period != '0) & (tick_left == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      now       <= '0;
      tick_left <= '0;
    end else begin
      if (time_write)
        now <= (value[15:0] == '0) ? 16'd1 : value[15:0];
      else if (tick_due)
        now <= (now == 16'hFFFF) ? 16'd1 : now + 16'd1;

      if (tick_write)
        tick_left <= value[23:0] - 24'd1;
      else if (time_write || tick_due)
        tick_left <= tick_period - 24'd1;
      else if (tick_period != '0)
        tick_left <= tick_left - 24'd1;
    end
  end

  // ================================================================
  // Grant FIFO
  // ================================================================

  logic [SEG_W-1:0]     grant_store [GRANT_ENTRIES];
  logic [2:0]           grant_wr_ptr;
  logic [2:0]           grant_rd_ptr;
  logic [3:0]           grant_count;
  logic [3:0]           grant_count_next;
  logic                 grant_pop;
  logic [HEAD_W-1:0]    grant_turn;
  logic [HEAD_W-1:0]    grant_head;

  assign grants_full = grant_count == GRANTS_FULL;

  // Rotating priority from the head after the last one granted
  logic [NUM_HEADS-1:0] turn_mask;
  logic [NUM_HEADS-1:0] request_pick;

  always_comb begin
    for (int head = 0; head < NUM_HEADS; head++)
      turn_mask[head] = HEAD_W'(head) >= grant_turn;
  end

  assign request_pick = ((seg_req & turn_mask) != '0) ? (seg_req & turn_mask) : seg_req;
  assign seg_gnt      = (grant_count != '0) ? (request_pick & (~request_pick + NUM_HEADS'(1))) : '0;

  always_comb begin
    grant_head = '0;
    for (int head = 0; head < NUM_HEADS; head++) begin
      if (seg_gnt[head])
        grant_head = HEAD_W'(head);
    end
  end

  assign grant_pop        = |seg_gnt;
  assign seg_gnt_seg      = grant_store[grant_rd_ptr];
  assign grant_count_next = grant_count + {3'd0, grant_push} - {3'd0, grant_pop};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      grant_wr_ptr <= '0;
      grant_rd_ptr <= '0;
      grant_count  <= '0;
      grant_turn   <= '0;
    end else begin
      grant_count <= grant_count_next;
      if (grant_push)
        grant_wr_ptr <= grant_wr_ptr + 3'd1;
      if (grant_pop) begin
        grant_rd_ptr <= grant_rd_ptr + 3'd1;
        grant_turn   <= (int'(grant_head) == NUM_HEADS - 1) ? '0 : grant_head + HEAD_W'(1);
      end
    end
  end

  for (genvar entry = 0; entry < GRANT_ENTRIES; entry++) begin : g_grant
    always_ff @(posedge gated_clk) begin
      if (grant_push && (grant_wr_ptr == 3'(entry)))
        grant_store[entry] <= packet_seg;
    end
  end

  // ================================================================
  // Grant events
  // ================================================================

  logic low_water_armed;
  logic low_water_pending;
  logic exhausted_active;
  logic exhausted_pending;
  logic exhausted_now;
  logic notice_event;

  assign exhausted_now  = (|seg_req) & (grant_count == '0);
  assign notice_pending = low_water_pending | exhausted_pending;
  assign notice_event   = ~cnot_valid & notice_pending;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      low_water_armed   <= 1'b0;
      low_water_pending <= 1'b0;
      exhausted_active  <= 1'b0;
      exhausted_pending <= 1'b0;
    end else begin
      if (notice_event) begin
        if (low_water_pending)
          low_water_pending <= 1'b0;
        else
          exhausted_pending <= 1'b0;
      end

      if (grant_count_next >= LOW_WATER) begin
        low_water_armed <= 1'b1;
      end else if (low_water_armed) begin
        low_water_armed   <= 1'b0;
        low_water_pending <= 1'b1;
      end

      exhausted_active <= exhausted_now;
      if (exhausted_now && !exhausted_active)
        exhausted_pending <= 1'b1;
    end
  end

  // ================================================================
  // Counters
  // ================================================================

  logic [15:0] unknown_count;
  logic [15:0] malformed_count;
  logic [15:0] overflow_count;
  logic        victim_answer;

  assign victim_answer = accept & (opcode == OP_VIC_ANS);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      unknown_count      <= '0;
      malformed_count    <= '0;
      overflow_count     <= '0;
    end else begin
      if (count_unknown && (unknown_count != 16'hFFFF))
        unknown_count <= unknown_count + 16'd1;
      if (count_malformed && (malformed_count != 16'hFFFF))
        malformed_count <= malformed_count + 16'd1;
      if (grant_discard && (overflow_count != 16'hFFFF))
        overflow_count <= overflow_count + 16'd1;
    end
  end

  // ================================================================
  // Readback
  // ================================================================

  logic [63:0] read_value;

  always_comb begin
    read_value = '0;
    case (address)
      REG_CONTROL   : read_value[0]     = gc_enable;
      REG_IDLE_SEAL : read_value[19:0]  = idle_seal_cycles;
      REG_TICK      : read_value[23:0]  = tick_period;
      REG_MAP_BASE  : read_value[39:0]  = map_base;
      REG_SEQUENCE  : read_value[31:0]  = packet_sequence;
      REG_REBUILD   : read_value[15:0]  = rebuild_period;
      REG_TIME      : read_value[15:0]  = now;
      REG_STATUS    : begin
        read_value[3:0]   = grant_count;
        read_value[15:8]  = stat_heap_count;
        read_value[16]    = stat_victim_busy;
        read_value[44:32] = stat_victim_seg;
      end
      REG_COUNTERS  : read_value[47:0]  = {overflow_count, malformed_count, unknown_count};
      REG_VICTIM    : begin
        read_value[14:0]  = stat_victim_pages;
        read_value[31:16] = stat_victim_errors;
      end
      default       : ;
    endcase
  end

  // ================================================================
  // Notice register
  // ================================================================

  logic       notice_load;
  logic [7:0] notice_kind;

  assign notice_load = notice_event | read_packet | grant_discard;

  always_comb begin
    if (notice_event)
      notice_kind = low_water_pending ? NK_LOW_WATER : NK_EXHAUSTED;
    else if (read_packet)
      notice_kind = NK_READBACK;
    else
      notice_kind = NK_GRANT_OVER;
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      cnot_valid <= 1'b0;
    else if (notice_load)
      cnot_valid <= 1'b1;
    else if (cnot_ready)
      cnot_valid <= 1'b0;
  end

  always_ff @(posedge gated_clk) begin
    if (notice_load) begin
      cnot_data[7:0]    <= notice_kind;
      cnot_data[63:8]   <= '0;
      cnot_data[127:64] <= read_packet ? read_value : 64'd0;
    end
  end

  // ================================================================
  // Segment table operations
  // ================================================================

  always_ff @(posedge gated_clk) begin
    if (rst)
      cst_valid <= 1'b0;
    else if (table_packet)
      cst_valid <= 1'b1;
    else if (cst_ready)
      cst_valid <= 1'b0;
  end

  always_ff @(posedge gated_clk) begin
    if (table_packet) begin
      cst_kind  <= (opcode == OP_RELEASE) ? ST_SUB : ST_LOAD;
      cst_seg   <= packet_seg;
      cst_units <= packet_units;
      cst_time  <= (opcode == OP_RELEASE) ? 16'd0 : value[15:0];
    end
  end

  // ================================================================
  // Pulses to the GC side
  // ================================================================

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      rebuild_req <= 1'b0;
      vans_valid  <= 1'b0;
      vend_valid  <= 1'b0;
    end else begin
      rebuild_req <= write_packet & (address == REG_CONTROL) & value[1];
      vans_valid  <= victim_answer;
      vend_valid  <= accept & (opcode == OP_VIC_END);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (victim_answer)
      vans_abort <= ctl_beat[8];
    if (accept && (opcode == OP_VIC_END)) begin
      vend_seg   <= packet_seg;
      vend_pages <= ctl_beat[46:32];
    end
  end

  // ================================================================
  // Activity
  // ================================================================

  assign unit_busy = ctl_valid | count_unknown | count_malformed | (|seg_req)
                   | cnot_valid | cst_valid | notice_pending | exhausted_active
                   | rebuild_req | vans_valid | vend_valid;

endmodule
