// ----------------------------------------------------------------
// ingress_tb.sv  Unit bench of ingress, registers, hazards, egress
// ----------------------------------------------------------------

module ingress_tb
  import otaru_pkg::*;
#(
  parameter int NUM_HEADS = 4
);

  // ================================================================
  // Clock, reset, watchdog
  // ================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;
  int   seed = 1;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    #200000;
    $display("FAIL watchdog at cycle %0d", cycle);
    $fatal(1);
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // ================================================================
  // Units under test
  // ================================================================

  logic [255:0]         put_tdata;
  logic [31:0]          put_tkeep;
  logic                 put_tlast;
  logic                 put_tvalid;
  logic                 put_tready;

  logic                 host_valid;
  logic [2:0]           host_head;
  logic [NUM_HEADS-1:0] host_ready;
  logic [255:0]         host_data;
  logic                 host_first;
  logic                 host_last;
  logic [LEN_W-1:0]     host_len;
  logic [KEY_W-1:0]     host_key;
  logic [TAG_W-1:0]     host_tag;

  logic                 ctl_valid;
  logic                 ctl_ready;
  logic [255:0]         ctl_beat;
  logic                 count_unknown;
  logic                 count_malformed;
  logic                 seq_load;
  logic [31:0]          seq_value;
  logic                 ingress_hold;

  logic                 hz_wr_valid;
  logic [KEY_W-1:0]     hz_wr_key;
  logic [TAG_W-1:0]     hz_wr_tag;
  logic                 hz_room;
  logic                 hz_match_valid;
  logic [KEY_W-1:0]     hz_match_key;
  logic                 hz_match_hit;
  logic                 hz_rel_valid;
  logic [TAG_W-1:0]     hz_rel_tag;

  logic                 gc_enable;
  logic                 rebuild_req;
  logic [15:0]          rebuild_period;
  logic [19:0]          idle_seal_cycles;
  logic [39:0]          map_base;
  logic [15:0]          now;
  logic                 flush_req;

  logic [NUM_HEADS-1:0] seg_req;
  logic [NUM_HEADS-1:0] seg_gnt;
  logic [SEG_W-1:0]     seg_gnt_seg;

  logic                 vans_valid;
  logic                 vans_abort;
  logic                 vend_valid;
  logic [SEG_W-1:0]     vend_seg;
  logic [14:0]          vend_pages;

  logic                 cst_valid;
  logic                 cst_ready;
  logic [2:0]           cst_kind;
  logic [SEG_W-1:0]     cst_seg;
  logic [UNITS_W-1:0]   cst_units;
  logic [TIME_W-1:0]    cst_time;

  logic                 cnot_valid;
  logic                 cnot_ready;
  logic [127:0]         cnot_data;

  logic                 hupd_valid;
  logic [KEY_W-1:0]     hupd_key;
  logic [LOC_W-1:0]     hupd_loc;
  logic [TAG_W-1:0]     hupd_tag;
  logic                 rupd_valid;
  logic [KEY_W-1:0]     rupd_key;
  logic [LOC_W-1:0]     rupd_loc;
  logic [LOC_W-1:0]     rupd_old;
  logic                 upd_room;

  logic                 rnot_valid;
  logic                 rnot_ready;
  logic [1:0]           rnot_type;
  logic [127:0]         rnot_data;

  logic                 drain_req;
  logic                 drain_done;

  logic [15:0]          victim_errors = '0;

  logic [127:0]         idx_tdata;
  logic [1:0]           idx_tuser;
  logic                 idx_tvalid;
  logic                 idx_tready;

  localparam logic [7:0]  STAT_HEAP  = 8'd77;
  localparam logic [12:0] STAT_SEG   = 13'h1234;
  localparam logic [14:0] STAT_PAGES = 15'h2345;

  put_ingress #(.NUM_HEADS(NUM_HEADS)) u_put_ingress (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .put_tdata (put_tdata), .put_tkeep (put_tkeep), .put_tlast (put_tlast),
    .put_tvalid (put_tvalid), .put_tready (put_tready),
    .hz_wr_valid (hz_wr_valid), .hz_wr_key (hz_wr_key), .hz_wr_tag (hz_wr_tag), .hz_room (hz_room),
    .host_valid (host_valid), .host_head (host_head), .host_ready (host_ready), .host_data (host_data),
    .host_first (host_first), .host_last (host_last), .host_len (host_len), .host_key (host_key),
    .host_tag (host_tag),
    .ctl_valid (ctl_valid), .ctl_ready (ctl_ready), .ctl_beat (ctl_beat),
    .count_unknown (count_unknown), .count_malformed (count_malformed),
    .seq_load (seq_load), .seq_value (seq_value), .ingress_hold (ingress_hold)
  );

  cfg_regs #(.NUM_HEADS(NUM_HEADS)) u_cfg_regs (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .ctl_valid (ctl_valid), .ctl_ready (ctl_ready), .ctl_beat (ctl_beat),
    .count_unknown (count_unknown), .count_malformed (count_malformed),
    .seq_load (seq_load), .seq_value (seq_value),
    .gc_enable (gc_enable), .rebuild_req (rebuild_req), .rebuild_period (rebuild_period),
    .idle_seal_cycles (idle_seal_cycles), .map_base (map_base), .now (now), .flush_req (flush_req),
    .seg_req (seg_req), .seg_gnt (seg_gnt), .seg_gnt_seg (seg_gnt_seg),
    .vans_valid (vans_valid), .vans_abort (vans_abort),
    .vend_valid (vend_valid), .vend_seg (vend_seg), .vend_pages (vend_pages),
    .cst_valid (cst_valid), .cst_ready (cst_ready), .cst_kind (cst_kind), .cst_seg (cst_seg),
    .cst_units (cst_units), .cst_time (cst_time),
    .cnot_valid (cnot_valid), .cnot_ready (cnot_ready), .cnot_data (cnot_data),
    .stat_heap_count (STAT_HEAP), .stat_victim_busy (1'b1), .stat_victim_seg (STAT_SEG),
    .stat_victim_pages (STAT_PAGES), .stat_victim_errors (victim_errors)
  );

  hazard_table u_hazard_table (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .wr_valid (hz_wr_valid), .wr_key (hz_wr_key), .wr_tag (hz_wr_tag), .room (hz_room),
    .match_valid (hz_match_valid), .match_key (hz_match_key), .match_hit (hz_match_hit),
    .rel_valid (hz_rel_valid), .rel_tag (hz_rel_tag)
  );

  index_egress u_index_egress (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .idx_tdata (idx_tdata), .idx_tuser (idx_tuser), .idx_tvalid (idx_tvalid), .idx_tready (idx_tready),
    .hupd_valid (hupd_valid), .hupd_key (hupd_key), .hupd_loc (hupd_loc), .hupd_tag (hupd_tag),
    .rupd_valid (rupd_valid), .rupd_key (rupd_key), .rupd_loc (rupd_loc), .rupd_old (rupd_old),
    .upd_room (upd_room), .rel_valid (hz_rel_valid), .rel_tag (hz_rel_tag),
    .rnot_valid (rnot_valid), .rnot_ready (rnot_ready), .rnot_type (rnot_type), .rnot_data (rnot_data),
    .cnot_valid (cnot_valid), .cnot_ready (cnot_ready), .cnot_data (cnot_data),
    .drain_req (drain_req), .drain_done (drain_done)
  );

  // ================================================================
  // Reference model state
  // ================================================================

  typedef struct {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
  } put_beat_t;

  typedef struct {
    logic [255:0]     data;
    logic             first;
    logic             last;
    logic [2:0]       head;
    logic [LEN_W-1:0] len;
    logic [KEY_W-1:0] key;
  } host_beat_t;

  typedef struct {
    logic [127:0]     data;
    logic [1:0]       user;
    logic             host;
    logic [TAG_W-1:0] tag;
  } message_t;

  typedef struct {
    logic [2:0]         kind;
    logic [SEG_W-1:0]   seg;
    logic [UNITS_W-1:0] units;
    logic [TIME_W-1:0]  stamp;
  } table_op_t;

  put_beat_t  put_queue[$];
  host_beat_t host_expect[$];
  message_t   update_expect[$];
  message_t   notice_expect[$];
  logic [63:0] readback_expect[$];
  table_op_t  table_expect[$];
  logic [KEY_W-1:0] update_pending_key[$];
  logic [TAG_W-1:0] update_pending_tag[$];
  logic [SEG_W-1:0] grant_model[$];
  logic [27:0] vend_expect[$];
  logic       vans_expect[$];

  logic [31:0] model_sequence = '0;
  int unknown_expect = 0;
  int malformed_expect = 0;
  int overflow_expect = 0;
  int flush_expect = 0;
  int flush_seen = 0;
  int rebuild_expect = 0;
  int rebuild_seen = 0;
  int low_water_seen = 0;
  int exhausted_seen = 0;
  int overflow_seen = 0;
  int puts_accepted = 0;
  int updates_driven = 0;
  int updates_seen = 0;
  int match_checks = 0;
  int match_hits = 0;
  int room_low_cycles = 0;
  int drains = 0;
  logic [63:0] next_key = 64'h1000_0000_0000_0001;

  // Hazard bookkeeping by key: acceptance and release cycles
  int key_accept [logic [63:0]];
  int key_release [logic [63:0]];
  logic [TAG_W-1:0] tag_key_low [logic [TAG_W-1:0]];
  logic [63:0] tag_owner [int];

  // Traffic knobs
  int put_rate = 80;
  int head_rate = 70;
  int idx_rate = 70;
  int update_rate = 60;
  int reloc_rate = 0;
  int notice_rate = 0;
  int match_rate = 40;
  int cst_rate = 70;
  int grant_phase = 0;

  // ================================================================
  // Packet builders
  // ================================================================

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int word = 0; word < 8; word++)
      beat[32*word +: 32] = $urandom;
    return beat;
  endfunction

  // Put record: shape 0 normal, 1 early tlast, 2 late tlast
  task automatic add_put(input int len, input int hint, input int shape, input bit holes);
    put_beat_t  beat;
    host_beat_t expect_beat;
    int         beats;
    int         sent;
    logic [63:0] key;
    logic [255:0] value;
    logic [31:0]  keep;
    key  = next_key;
    next_key = next_key * 64'd6364136223846793005 + 64'd1442695040888963407;
    beats = (len + 31) / 32;
    sent  = beats;
    if (shape == 1)
      sent = (beats == 0) ? 0 : $urandom_range(beats - 1, 0);
    if (shape == 2)
      sent = beats + $urandom_range(3, 1);
    if (len == 0 && shape == 1)
      shape = 0;

    beat.data = random_beat();
    beat.data[7:0]   = OP_PUT;
    beat.data[9:8]   = 2'(hint);
    beat.data[28:16] = 13'(len);
    beat.data[127:64] = key;
    beat.keep = '1;
    beat.last = (sent == 0);
    put_queue.push_back(beat);

    if (len > 4096) begin
      malformed_expect++;
      for (int index = 0; index < sent; index++) begin
        beat.data = random_beat();
        beat.last = (index == sent - 1);
        put_queue.push_back(beat);
      end
      return;
    end

    // Header words 1 and 0 in words 3 and 2 of the beat, marker bit set
    expect_beat.data  = {model_sequence, 7'd0, 1'b1, 6'd0, 2'(hint), 3'd0, 13'(len), key, 128'd0};
    expect_beat.first = 1'b1;
    expect_beat.last  = (len == 0);
    expect_beat.head  = 3'(hint % NUM_HEADS);
    expect_beat.len   = 13'(len);
    expect_beat.key   = key;
    host_expect.push_back(expect_beat);
    model_sequence++;
    if (shape != 0)
      malformed_expect++;

    for (int index = 0; index < sent; index++) begin
      value = random_beat();
      keep  = holes ? $urandom : '1;
      beat.data = value;
      beat.keep = keep;
      beat.last = (index == sent - 1);
      put_queue.push_back(beat);
      if (index < beats) begin
        expect_beat.first = 1'b0;
        expect_beat.last  = (index == beats - 1);
        for (int byte_index = 0; byte_index < 32; byte_index++) begin
          if (keep[byte_index] && (index * 32 + byte_index < len))
            expect_beat.data[8*byte_index +: 8] = value[8*byte_index +: 8];
          else
            expect_beat.data[8*byte_index +: 8] = 8'd0;
        end
        host_expect.push_back(expect_beat);
      end
    end
    for (int index = sent; index < beats; index++) begin
      expect_beat.first = 1'b0;
      expect_beat.last  = (index == beats - 1);
      expect_beat.data  = '0;
      host_expect.push_back(expect_beat);
    end
  endtask

  task automatic add_control(input logic [255:0] first, input int extra);
    put_beat_t beat;
    beat.data = first;
    beat.keep = '1;
    beat.last = (extra == 0);
    put_queue.push_back(beat);
    for (int index = 0; index < extra; index++) begin
      beat.data = random_beat();
      beat.last = (index == extra - 1);
      put_queue.push_back(beat);
    end
    if (extra != 0)
      malformed_expect++;
  endtask

  function automatic logic [255:0] control_beat(input logic [7:0] opcode);
    logic [255:0] beat;
    beat = random_beat();
    beat[7:0] = opcode;
    return beat;
  endfunction

  task automatic add_write(input logic [7:0] address, input logic [63:0] value);
    logic [255:0] beat;
    beat = control_beat(OP_REG_WRITE);
    beat[15:8]   = address;
    beat[127:64] = value;
    add_control(beat, 0);
    if (address == REG_SEQUENCE)
      model_sequence = value[31:0];
  endtask

  task automatic add_read(input logic [7:0] address, input logic [63:0] expect_value);
    logic [255:0] beat;
    beat = control_beat(OP_REG_READ);
    beat[15:8] = address;
    add_control(beat, 0);
    readback_expect.push_back(expect_value);
  endtask

  task automatic add_unknown(input int beats);
    put_beat_t beat;
    for (int index = 0; index < beats; index++) begin
      beat.data = random_beat();
      if (index == 0)
        beat.data[7:0] = 8'($urandom_range(255, 10));
      beat.keep = '1;
      beat.last = (index == beats - 1);
      put_queue.push_back(beat);
    end
    unknown_expect++;
  endtask

  task automatic add_table_op(input bit load, input int extra);
    logic [255:0] beat;
    table_op_t    op;
    beat = control_beat(load ? OP_SEG_LOAD : OP_RELEASE);
    op.kind  = load ? ST_LOAD : ST_SUB;
    op.seg   = beat[28:16];
    op.units = beat[54:32];
    op.stamp = load ? beat[79:64] : 16'd0;
    table_expect.push_back(op);
    add_control(beat, extra);
  endtask

  task automatic add_grant(input logic [12:0] seg);
    logic [255:0] beat;
    beat = control_beat(OP_GRANT);
    beat[28:16] = seg;
    add_control(beat, 0);
  endtask

  // The relocator's error count is held until the read has answered
  task automatic check_victim(input logic [15:0] count);
    victim_errors = count;
    add_read(REG_VICTIM, {32'd0, count, 1'b0, STAT_PAGES});
    wait_quiet();
  endtask

  task automatic add_victim_packets();
    logic [255:0] beat;
    beat = control_beat(OP_VIC_ANS);
    vans_expect.push_back(beat[8]);
    add_control(beat, 0);
    beat = control_beat(OP_VIC_END);
    vend_expect.push_back({beat[46:32], beat[28:16]});
    add_control(beat, $urandom_range(1, 0));
    beat = control_beat(OP_FLUSH);
    flush_expect++;
    add_control(beat, 0);
  endtask

  // ================================================================
  // Cycle loop: sample at the falling edge, drive after the rising edge
  // ================================================================

  logic [2:0]  turn_model = '0;
  int          drain_state = 0;
  int          drain_snapshot = 0;
  int          drain_wait = 0;
  logic        match_expect_valid = 1'b0;
  logic        match_expect_hit = 1'b0;
  logic [63:0] match_expect_key;
  logic [63:0] recent_put_key [3];
  logic        recent_put_valid [3];
  bit          low_water_armed_model = 0;
  bit          exhausted_model = 0;
  int          low_water_expect = 0;
  int          exhausted_expect = 0;
  int          last_now_change = -1;
  int          tick_model = 0;
  logic [15:0] last_now = '0;
  logic        expect_first_beat = 1'b1;
  logic        put_taken = 1'b0;
  logic        rnot_taken = 1'b0;
  logic [NUM_HEADS-1:0] granted = '0;
  logic        put_key_valid = 1'b0;
  logic [63:0] put_key_now;

  task automatic sample_cycle();
    message_t    message;
    host_beat_t  expect_beat;
    int          hazard_free;

    // Hazard room at the port
    hazard_free = HAZARD_ENTRIES - int'(u_hazard_table.used_count);
    if (!hz_room)
      room_low_cycles++;
    if (put_tready && hazard_free < 3)
      fail($sformatf("put_tready high with %0d free hazard entries", hazard_free));

    // Put transfers
    put_taken     = put_tvalid && put_tready;
    rnot_taken    = rnot_valid && rnot_ready;
    granted       = seg_gnt;
    put_key_valid = 1'b0;
    if (put_tvalid && put_tready) begin
      if (expect_first_beat && put_tdata[7:0] == OP_PUT && put_tdata[28:16] <= 13'd4096) begin
        key_accept[put_tdata[127:64]] = cycle;
        puts_accepted++;
        put_key_valid = 1'b1;
        put_key_now   = put_tdata[127:64];
      end
      expect_first_beat = put_tlast;
      void'(put_queue.pop_front());
    end

    // Head side
    if (host_valid && host_ready[host_head]) begin
      if (host_expect.size() == 0) begin
        fail("host beat with none expected");
      end else begin
        expect_beat = host_expect.pop_front();
        if (host_data !== expect_beat.data || host_first !== expect_beat.first
            || host_last !== expect_beat.last || host_head !== expect_beat.head
            || host_len !== expect_beat.len || host_key !== expect_beat.key)
          fail($sformatf("host beat mismatch key %h first %b last %b head %0d len %0d, expected key %h first %b last %b head %0d len %0d data %s",
                         host_key, host_first, host_last, host_head, host_len, expect_beat.key,
                         expect_beat.first, expect_beat.last, expect_beat.head, expect_beat.len,
                         (host_data === expect_beat.data) ? "ok" : "differs"));
        if (host_last) begin
          update_pending_key.push_back(host_key);
          update_pending_tag.push_back(host_tag);
        end
      end
    end

    // Updates driven in this cycle
    if (hupd_valid) begin
      message.data = {LOC_HOST, hupd_loc, hupd_key};
      message.user = MSG_UPDATE;
      message.host = 1'b1;
      message.tag  = hupd_tag;
      update_expect.push_back(message);
      updates_driven++;
    end
    if (rupd_valid) begin
      message.data = {rupd_old, rupd_loc, rupd_key};
      message.user = MSG_UPDATE;
      message.host = 1'b0;
      message.tag  = '0;
      update_expect.push_back(message);
      updates_driven++;
    end
    if (rnot_valid && rnot_ready) begin
      message.data = rnot_data;
      message.user = rnot_type;
      message.host = 1'b0;
      notice_expect.push_back(message);
    end

    // Index stream
    if (idx_tvalid && idx_tready) begin
      if (idx_tuser == MSG_UPDATE) begin
        updates_seen++;
        if (update_expect.size() == 0) begin
          fail("update with none expected");
        end else begin
          message = update_expect.pop_front();
          if (idx_tdata !== message.data)
            fail($sformatf("update %h, expected %h", idx_tdata, message.data));
          if (hz_rel_valid !== message.host || (message.host && hz_rel_tag !== message.tag))
            fail("hazard release does not follow the update");
          if (message.host)
            key_release[idx_tdata[63:0]] = cycle;
        end
      end else if (idx_tuser == MSG_NOTICE && idx_tdata[7:0] != 8'hEE) begin
        case (idx_tdata[7:0])
          NK_READBACK: begin
            if (readback_expect.size() == 0)
              fail("readback with none expected");
            else if (idx_tdata[127:64] !== readback_expect[0] || idx_tdata[63:8] !== '0)
              fail($sformatf("readback %h, expected %h", idx_tdata[127:64], readback_expect[0]));
            if (readback_expect.size() != 0)
              void'(readback_expect.pop_front());
          end
          NK_LOW_WATER  : low_water_seen++;
          NK_EXHAUSTED  : exhausted_seen++;
          NK_GRANT_OVER : overflow_seen++;
          default       : fail($sformatf("unexpected notice kind %h", idx_tdata[7:0]));
        endcase
      end else begin
        if (notice_expect.size() == 0 || idx_tdata !== notice_expect[0].data || idx_tuser !== notice_expect[0].user)
          fail("relocator notice mismatch");
        if (notice_expect.size() != 0)
          void'(notice_expect.pop_front());
      end
    end else if (hz_rel_valid) begin
      fail("hazard release without an update handshake");
    end

    // Hazard match result of the previous cycle
    if (match_expect_valid) begin
      match_checks++;
      if (match_expect_hit)
        match_hits++;
      if (hz_match_hit !== match_expect_hit)
        fail($sformatf("match of %h gave %b, expected %b", match_expect_key, hz_match_hit, match_expect_hit));
    end
    match_expect_valid = hz_match_valid;
    if (hz_match_valid) begin
      match_expect_key = hz_match_key;
      match_expect_hit = key_accept.exists(hz_match_key) && (key_accept[hz_match_key] <= cycle - 2)
                         && !(key_release.exists(hz_match_key) && key_release[hz_match_key] < cycle);
    end

    // Segment table operations
    if (cst_valid && cst_ready) begin
      if (table_expect.size() == 0)
        fail("segment table operation with none expected");
      else if (cst_kind !== table_expect[0].kind || cst_seg !== table_expect[0].seg
               || cst_units !== table_expect[0].units || cst_time !== table_expect[0].stamp)
        fail("segment table operation mismatch");
      if (table_expect.size() != 0)
        void'(table_expect.pop_front());
    end

    // Pulses
    if (flush_req)
      flush_seen++;
    if (rebuild_req)
      rebuild_seen++;
    if (vans_valid) begin
      if (vans_expect.size() == 0 || vans_abort !== vans_expect[0])
        fail("victim answer mismatch");
      if (vans_expect.size() != 0)
        void'(vans_expect.pop_front());
    end
    if (vend_valid) begin
      if (vend_expect.size() == 0 || {vend_pages, vend_seg} !== vend_expect[0])
        fail("victim end mismatch");
      if (vend_expect.size() != 0)
        void'(vend_expect.pop_front());
    end

    // Grants: full is judged before this cycle's grant leaves
    if (ctl_valid && ctl_ready && ctl_beat[7:0] == OP_GRANT) begin
      if (grant_model.size() == GRANT_ENTRIES)
        overflow_expect++;
      else
        grant_model.push_back(ctl_beat[28:16]);
    end
    if ($countones(seg_gnt) > 1)
      fail("more than one grant");
    if (seg_gnt != '0) begin
      int winner;
      winner = -1;
      for (int step = NUM_HEADS - 1; step >= 0; step--) begin
        if (seg_req[(int'(turn_model) + step) % NUM_HEADS])
          winner = (int'(turn_model) + step) % NUM_HEADS;
      end
      if (winner < 0 || seg_gnt != NUM_HEADS'(1 << winner))
        fail($sformatf("grant %b to requests %b, turn %0d", seg_gnt, seg_req, turn_model));
      if (grant_model.size() == 0)
        fail("grant from an empty FIFO");
      else if (seg_gnt_seg !== grant_model[0])
        fail($sformatf("granted segment %h, expected %h", seg_gnt_seg, grant_model[0]));
      if (grant_model.size() != 0)
        void'(grant_model.pop_front());
      turn_model = 3'((winner + 1) % NUM_HEADS);
    end else if (seg_req != '0 && grant_model.size() != 0 && !(ctl_valid && ctl_ready && ctl_beat[7:0] == OP_GRANT && grant_model.size() == 1)) begin
      fail("request not granted with grants held");
    end

    // Grant events, from the count after this cycle
    if (grant_model.size() >= NUM_HEADS) begin
      low_water_armed_model = 1;
    end else if (low_water_armed_model) begin
      low_water_armed_model = 0;
      low_water_expect++;
    end
    if (seg_req != '0 && u_cfg_regs.grant_count == 0) begin
      if (!exhausted_model)
        exhausted_expect++;
      exhausted_model = 1;
    end else begin
      exhausted_model = 0;
    end

    // Timestamp spacing
    if (now != last_now) begin
      if (tick_model != 0 && last_now_change >= 0 && cycle - last_now_change != tick_model)
        fail($sformatf("timestamp step after %0d cycles, tick %0d", cycle - last_now_change, tick_model));
      if (now == 16'd0)
        fail("timestamp took the value 0");
      last_now_change = cycle;
      last_now = now;
    end

    // Drain
    if (drain_state == 2 && drain_done) begin
      if (updates_seen < drain_snapshot)
        fail($sformatf("drain done with %0d of %0d updates out", updates_seen, drain_snapshot));
      drain_state = 3;
      drains++;
    end
    if (drain_state == 0 && drain_done)
      drain_wait++;
    if (drain_state == 1)
      drain_state = 2;
  endtask

  task automatic drive_cycle();
    // Put stream
    if (!put_tvalid || put_taken || rst) begin
      if (put_queue.size() != 0 && $urandom_range(99, 0) < put_rate && !rst) begin
        put_tvalid <= 1'b1;
        put_tdata  <= put_queue[0].data;
        put_tkeep  <= put_queue[0].keep;
        put_tlast  <= put_queue[0].last;
      end else begin
        put_tvalid <= 1'b0;
        put_tdata  <= 'x;
      end
    end

    for (int head = 0; head < NUM_HEADS; head++)
      host_ready[head] <= $urandom_range(99, 0) < head_rate;
    idx_tready <= $urandom_range(99, 0) < idx_rate;
    cst_ready  <= $urandom_range(99, 0) < cst_rate;

    // Host updates in order, licensed by upd_room of this cycle
    hupd_valid <= 1'b0;
    rupd_valid <= 1'b0;
    if (upd_room && update_pending_key.size() != 0 && $urandom_range(99, 0) < update_rate) begin
      hupd_valid <= 1'b1;
      hupd_key   <= update_pending_key.pop_front();
      hupd_tag   <= update_pending_tag.pop_front();
      hupd_loc   <= $urandom;
    end
    if (upd_room && $urandom_range(99, 0) < reloc_rate) begin
      rupd_valid <= 1'b1;
      rupd_key   <= {$urandom, $urandom};
      rupd_loc   <= $urandom;
      rupd_old   <= $urandom;
    end

    // Relocator notices
    if (!rnot_valid || rnot_taken) begin
      rnot_valid <= $urandom_range(99, 0) < notice_rate;
      rnot_type  <= 2'($urandom_range(3, 1));
      rnot_data  <= {$urandom, $urandom, $urandom, 24'd0, 8'hEE};
    end

    // Hazard lookups: the key of a put in its write cycle, or a fresh key
    recent_put_valid[1] = recent_put_valid[0];
    recent_put_key[1]   = recent_put_key[0];
    recent_put_valid[0] = put_key_valid;
    recent_put_key[0]   = put_key_now;
    hz_match_valid <= 1'b0;
    if ($urandom_range(99, 0) < match_rate) begin
      hz_match_valid <= 1'b1;
      if (recent_put_valid[1] && $urandom_range(1, 0) == 1)
        hz_match_key <= recent_put_key[1];
      else if ($urandom_range(3, 0) == 0 && key_accept.size() != 0) begin
        logic [63:0] any_key;
        void'(key_accept.first(any_key));
        hz_match_key <= any_key;
      end else
        hz_match_key <= {$urandom, $urandom} | 64'h1;
    end

    // Segment requests, held until granted
    for (int head = 0; head < NUM_HEADS; head++) begin
      if (granted[head])
        seg_req[head] <= 1'b0;
      else if (!seg_req[head] && grant_phase != 0 && $urandom_range(99, 0) < 5)
        seg_req[head] <= 1'b1;
    end

    // Drain request
    case (drain_state)
      0: if ($urandom_range(999, 0) < 3 && !rst) begin
           drain_req <= 1'b1;
           drain_snapshot = updates_driven;
           drain_state = 1;
         end
      3: begin
           drain_req <= 1'b0;
           drain_state = 4;
         end
      4: drain_state = 0;
      default: ;
    endcase
  endtask

  initial begin
    put_tvalid = 1'b0;
    put_tdata  = '0;
    put_tkeep  = '0;
    put_tlast  = 1'b0;
    host_ready = '0;
    idx_tready = 1'b0;
    cst_ready  = 1'b0;
    hupd_valid = 1'b0;
    rupd_valid = 1'b0;
    rnot_valid = 1'b0;
    hz_match_valid = 1'b0;
    seg_req    = '0;
    drain_req  = 1'b0;
    ingress_hold = 1'b1;
    recent_put_valid[0] = 1'b0;
    recent_put_valid[1] = 1'b0;
    recent_put_valid[2] = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
  end

  always begin
    @(negedge clk);
    if (!rst)
      sample_cycle();
    else begin
      put_taken  = 1'b0;
      rnot_taken = 1'b0;
      granted    = '0;
    end
    @(posedge clk);
    #0.1;
    drive_cycle();
  end

  // ================================================================
  // Unknown values after reset
  // ================================================================

  always @(negedge clk) begin
    if (!rst && cycle > 4) begin
      if ($isunknown({put_tready, host_valid, ctl_valid, ctl_ready, count_unknown, count_malformed,
                      hz_wr_valid, hz_room, hz_match_hit, hz_wr_tag, hz_rel_valid, gc_enable,
                      rebuild_req, flush_req, seg_gnt, vans_valid, vend_valid, cst_valid, cnot_valid,
                      upd_room, rnot_ready, cnot_ready, drain_done, idx_tvalid, idx_tdata, idx_tuser,
                      now, map_base, idle_seal_cycles, rebuild_period, seq_load}))
        fail("control output unknown after reset");
    end
  end

  // ================================================================
  // Scenario
  // ================================================================

  task automatic wait_quiet();
    int guard;
    guard = 0;
    while ((put_queue.size() != 0 || host_expect.size() != 0 || update_pending_key.size() != 0
            || update_expect.size() != 0 || readback_expect.size() != 0 || table_expect.size() != 0
            || notice_expect.size() != 0) && guard < 100000) begin
      @(posedge clk);
      guard++;
    end
    repeat (20) @(posedge clk);
  endtask

  int lengths [] = '{0, 1, 31, 32, 33, 63, 64, 65, 100, 255, 4096, 4095, 4097, 8191};

  initial begin
    int len;
    int shape;
    int choice;

    repeat (5) @(posedge clk);
    #0.1;
    rst = 1'b0;
    repeat (10) @(posedge clk);
    if (put_tready)
      fail("put_tready high during the segment table clear");
    #0.1;
    ingress_hold = 1'b0;

    // Mixed traffic
    reloc_rate = 15;
    notice_rate = 2;
    for (int packet = 0; packet < 600; packet++) begin
      choice = $urandom_range(99, 0);
      if (choice < 55) begin
        len = ($urandom_range(3, 0) == 0) ? lengths[$urandom_range(lengths.size() - 1, 0)] : $urandom_range(200, 0);
        shape = ($urandom_range(9, 0) == 0) ? $urandom_range(2, 1) : 0;
        add_put(len, $urandom_range(3, 0), shape, $urandom_range(3, 0) == 0);
      end else if (choice < 70) begin
        add_put(0, $urandom_range(3, 0), 0, 0);
      end else if (choice < 80) begin
        add_table_op($urandom_range(1, 0), ($urandom_range(7, 0) == 0) ? 1 : 0);
      end else if (choice < 85) begin
        add_unknown($urandom_range(3, 1));
      end else if (choice < 90) begin
        add_victim_packets();
      end else begin
        add_put($urandom_range(40, 1), $urandom_range(3, 0), 0, 0);
      end
    end
    wait_quiet();

    // Back-to-back empty puts against slow updates fill the hazard table
    update_rate = 5;
    idx_rate = 100;
    put_rate = 100;
    head_rate = 100;
    for (int packet = 0; packet < 80; packet++)
      add_put(0, packet % 4, 0, 0);
    repeat (300) @(posedge clk);
    update_rate = 60;
    idx_rate = 70;
    wait_quiet();

    // Registers
    reloc_rate = 0;
    notice_rate = 0;
    add_write(REG_CONTROL, 64'h3);
    add_write(REG_IDLE_SEAL, 64'hFFFF_FFFF_FFF1_2345);
    add_write(REG_TICK, 64'h0);
    add_write(REG_MAP_BASE, 64'hFFFF_FFAB_CDEF_1234);
    add_write(REG_REBUILD, 64'h1_BEEF);
    add_write(REG_TIME, 64'h0);
    add_write(REG_SEQUENCE, 64'h1_FFFF_FFFE);
    rebuild_expect++;
    add_read(REG_CONTROL, 64'h1);
    add_read(REG_IDLE_SEAL, 64'h1_2345);
    add_read(REG_TICK, 64'h0);
    add_read(REG_MAP_BASE, 64'hAB_CDEF_0000 & 64'hFF_FFFF_C000);
    add_read(REG_REBUILD, 64'hBEEF);
    add_read(REG_TIME, 64'h1);
    add_read(REG_SEQUENCE, 64'hFFFF_FFFE);
    add_put(10, 1, 0, 0);
    add_put(0, 2, 0, 0);
    add_read(REG_SEQUENCE, 64'h0);
    add_write(REG_TIME, 64'hFFFE);
    add_read(REG_TIME, 64'hFFFE);
    add_read(8'h07, 64'h0);
    add_read(8'h20, 64'h0);
    add_read(REG_STATUS, {19'd0, STAT_SEG, 15'd0, 1'b1, STAT_HEAP, 4'd0, 4'd0});
    add_read(REG_COUNTERS, {16'd0, 16'd0, 16'(malformed_expect), 16'(unknown_expect)});
    wait_quiet();
    check_victim(16'd0);
    check_victim(16'd1);
    check_victim(16'hA5C3);
    check_victim(16'hFFFF);
    if (gc_enable !== 1'b1 || idle_seal_cycles !== 20'h12345 || rebuild_period !== 16'hBEEF
        || map_base !== 40'hAB_CDEF_0000)
      fail("register outputs differ from the writes");

    // Timestamp stepping, through the wrap that skips 0
    add_write(REG_TICK, 64'd3);
    wait_quiet();
    tick_model = 3;
    repeat (40) @(posedge clk);
    tick_model = 0;
    add_write(REG_TICK, 64'd0);
    wait_quiet();

    // Grants: exhausted, fill, overflow, low water
    grant_phase = 1;
    repeat (100) @(posedge clk);
    for (int grant = 0; grant < 30; grant++) begin
      add_grant(13'($urandom));
      if (grant % 10 == 9)
        repeat (200) @(posedge clk);
    end
    wait_quiet();
    grant_phase = 0;
    repeat (200) @(posedge clk);
    for (int grant = 0; grant < 14; grant++)
      add_grant(13'(grant));
    wait_quiet();
    add_read(REG_STATUS, {19'd0, STAT_SEG, 15'd0, 1'b1, STAT_HEAP, 4'd0, 4'(grant_model.size())});
    add_read(REG_COUNTERS, {16'(overflow_expect), 16'(malformed_expect), 16'(unknown_expect)});
    wait_quiet();
    grant_phase = 1;
    repeat (400) @(posedge clk);
    grant_phase = 0;
    repeat (50) @(posedge clk);
    wait_quiet();

    // Summary
    if (flush_seen != flush_expect)
      fail($sformatf("flushes %0d, expected %0d", flush_seen, flush_expect));
    if (rebuild_seen != rebuild_expect)
      fail($sformatf("rebuilds %0d, expected %0d", rebuild_seen, rebuild_expect));
    if (overflow_seen != overflow_expect)
      fail($sformatf("overflow notices %0d, expected %0d", overflow_seen, overflow_expect));
    if (low_water_seen != low_water_expect)
      fail($sformatf("low-water notices %0d, expected %0d", low_water_seen, low_water_expect));
    if (exhausted_seen != exhausted_expect)
      fail($sformatf("exhausted notices %0d, expected %0d", exhausted_seen, exhausted_expect));
    if (vans_expect.size() != 0 || vend_expect.size() != 0)
      fail("victim packets not passed on");
    if (u_hazard_table.used_count != 0)
      fail("hazard entries left after every update");
    if (puts_accepted < 300 || match_checks < 1000 || overflow_expect == 0 || low_water_expect == 0
        || exhausted_expect == 0 || drain_wait != 0 || match_hits < 50 || room_low_cycles == 0 || drains == 0)
      fail($sformatf("thin coverage: puts %0d matches %0d overflow %0d low %0d exhausted %0d",
                     puts_accepted, match_checks, overflow_expect, low_water_expect, exhausted_expect));

    $display("hits %0d room-low cycles %0d drains %0d", match_hits, room_low_cycles, drains);
    $display("puts %0d updates %0d matches %0d malformed %0d unknown %0d grants overflow %0d low %0d exhausted %0d",
             puts_accepted, updates_seen, match_checks, malformed_expect, unknown_expect,
             overflow_expect, low_water_expect, exhausted_expect);
    if (errors == 0)
      $display("PASS");
    else begin
      $display("FAIL %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
