// ----------------------------------------------------------------
// write_path_tb.sv  Unit bench: log heads, frame pool, page egress
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module write_path_tb;
  import otaru_pkg::*;

  parameter  int NUM_HEADS  = 4;
  localparam int MAX_RECS   = 4096;
  localparam int MAX_PAGES  = 2048;

  // ================================================================
  // Clock, reset, random numbers
  // ================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;
  longint unsigned cycle = 0;
  int unsigned rng_state = 32'h1234_5678;
  int errors = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic int unsigned random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] x;
    x = value ^ (value >> 33);
    x = x * 64'hFF51_AFD7_ED55_8CCD;
    x = x ^ (x >> 33);
    x = x * 64'hC4CE_B9FE_1A85_EC53;
    return x ^ (x >> 33);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // ================================================================
  // Device under test, wired as at the top level
  // ================================================================

  logic                 host_valid;
  logic [2:0]           host_head;
  logic [NUM_HEADS-1:0] host_ready;
  logic [255:0]         host_data;
  logic                 host_first;
  logic                 host_last;
  logic [LEN_W-1:0]     host_len;
  logic [KEY_W-1:0]     host_key;
  logic [TAG_W-1:0]     host_tag;

  logic                 rloc_valid;
  logic [2:0]           rloc_head;
  logic [NUM_HEADS-1:0] rloc_ready;
  logic [255:0]         rloc_data;
  logic                 rloc_first;
  logic                 rloc_last;
  logic [LEN_W-1:0]     rloc_len;
  logic [1:0]           rloc_src_word;
  logic [KEY_W-1:0]     rloc_key;
  logic [LOC_W-1:0]     rloc_old;
  logic                 rloc_crc_ok;

  logic [NUM_HEADS-1:0]             head_hupd_valid;
  logic [NUM_HEADS-1:0][KEY_W-1:0]  head_hupd_key;
  logic [NUM_HEADS-1:0][LOC_W-1:0]  head_hupd_loc;
  logic [NUM_HEADS-1:0][TAG_W-1:0]  head_hupd_tag;
  logic [NUM_HEADS-1:0]             head_rupd_valid;
  logic [NUM_HEADS-1:0][KEY_W-1:0]  head_rupd_key;
  logic [NUM_HEADS-1:0][LOC_W-1:0]  head_rupd_loc;
  logic [NUM_HEADS-1:0][LOC_W-1:0]  head_rupd_old;
  logic [NUM_HEADS-1:0]             head_upd_held;
  logic [NUM_HEADS-1:0]             head_upd_held_host;
  logic [NUM_HEADS-1:0]             head_upd_rloc_due;
  logic                             upd_room;

  logic [NUM_HEADS-1:0]              frm_req;
  logic [NUM_HEADS-1:0]              frm_gnt;
  logic [NUM_HEADS-1:0]              frm_req_high;
  logic [NUM_HEADS-1:0]              frm_wr_en;
  logic [NUM_HEADS-1:0][8:0]         frm_wr_beat;
  logic [NUM_HEADS-1:0][2:0]         frm_wr_sel;
  logic [NUM_HEADS-1:0][255:0]       frm_wr_data;
  logic [NUM_HEADS-1:0]              frm_wr_ok_low;
  logic [NUM_HEADS-1:0]              frm_wr_ok_high;
  logic [NUM_HEADS-1:0]              frm_seal;
  logic [NUM_HEADS-1:0][PUSER_W-1:0] frm_seal_paddr;
  logic [NUM_HEADS-1:0]              frm_nonempty;

  logic [NUM_HEADS-1:0]              seg_req;
  logic [NUM_HEADS-1:0]              seg_gnt;
  logic [SEG_W-1:0]                  seg_gnt_seg;
  logic [NUM_HEADS-1:0]              st_valid;
  logic [NUM_HEADS-1:0]              st_ready;
  logic [NUM_HEADS-1:0][2:0]         st_kind;
  logic [NUM_HEADS-1:0][SEG_W-1:0]   st_seg;
  logic [NUM_HEADS-1:0][UNITS_W-1:0] st_units;
  logic [NUM_HEADS-1:0][TIME_W-1:0]  st_time;

  logic               flush_req;
  logic               drain_req;
  logic               drain_done;
  logic [19:0]        idle_seal_cycles;
  logic [15:0]        now;

  logic               egr_valid;
  logic               egr_ready;
  logic [PUSER_W-1:0] egr_paddr;
  logic               egr_rd_en;
  logic [8:0]         egr_rd_beat;
  logic [255:0]       egr_rd_data;
  logic               egr_low_done;
  logic               egr_frame_done;

  logic [255:0] page_tdata;
  logic [36:0]  page_tuser;
  logic         page_tlast;
  logic         page_tvalid;
  logic         page_tready;

  for (genvar head = 0; head < NUM_HEADS; head++) begin : g_head
    log_head #(
      .HEAD      (head),
      .NUM_HEADS (NUM_HEADS)
    ) u_log_head (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (1'b0),
      .host_valid       (host_valid),
      .host_head        (host_head),
      .host_ready       (host_ready[head]),
      .host_data        (host_data),
      .host_first       (host_first),
      .host_last        (host_last),
      .host_len         (host_len),
      .host_key         (host_key),
      .host_tag         (host_tag),
      .rloc_valid       (rloc_valid),
      .rloc_head        (rloc_head),
      .rloc_ready       (rloc_ready[head]),
      .rloc_data        (rloc_data),
      .rloc_first       (rloc_first),
      .rloc_last        (rloc_last),
      .rloc_len         (rloc_len),
      .rloc_src_word    (rloc_src_word),
      .rloc_key         (rloc_key),
      .rloc_old         (rloc_old),
      .rloc_crc_ok      (rloc_crc_ok),
      .hupd_valid       (head_hupd_valid[head]),
      .hupd_key         (head_hupd_key[head]),
      .hupd_loc         (head_hupd_loc[head]),
      .hupd_tag         (head_hupd_tag[head]),
      .rupd_valid       (head_rupd_valid[head]),
      .rupd_key         (head_rupd_key[head]),
      .rupd_loc         (head_rupd_loc[head]),
      .rupd_old         (head_rupd_old[head]),
      .upd_room         (upd_room),
      .upd_held         (head_upd_held[head]),
      .upd_held_host    (head_upd_held_host[head]),
      .upd_rloc_due     (head_upd_rloc_due[head]),
      .held_heads       (head_upd_held),
      .held_host_heads  (head_upd_held_host),
      .rloc_due_any     (|head_upd_rloc_due),
      .frm_req          (frm_req[head]),
      .frm_gnt          (frm_gnt[head]),
      .frm_req_high     (frm_req_high[head]),
      .frm_wr_en        (frm_wr_en[head]),
      .frm_wr_beat      (frm_wr_beat[head]),
      .frm_wr_sel       (frm_wr_sel[head]),
      .frm_wr_data      (frm_wr_data[head]),
      .frm_wr_ok_low    (frm_wr_ok_low[head]),
      .frm_wr_ok_high   (frm_wr_ok_high[head]),
      .frm_seal         (frm_seal[head]),
      .frm_seal_paddr   (frm_seal_paddr[head]),
      .frm_nonempty     (frm_nonempty[head]),
      .seg_req          (seg_req[head]),
      .seg_gnt          (seg_gnt[head]),
      .seg_gnt_seg      (seg_gnt_seg),
      .st_valid         (st_valid[head]),
      .st_ready         (st_ready[head]),
      .st_kind          (st_kind[head]),
      .st_seg           (st_seg[head]),
      .st_units         (st_units[head]),
      .st_time          (st_time[head]),
      .flush_req        (flush_req),
      .drain_req        (drain_req),
      .idle_seal_cycles (idle_seal_cycles),
      .now              (now)
    );
  end

  frame_pool #(
    .NUM_HEADS (NUM_HEADS)
  ) u_frame_pool (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .frm_req        (frm_req),
    .frm_gnt        (frm_gnt),
    .frm_req_high   (frm_req_high),
    .frm_wr_en      (frm_wr_en),
    .frm_wr_beat    (frm_wr_beat),
    .frm_wr_sel     (frm_wr_sel),
    .frm_wr_data    (frm_wr_data),
    .frm_wr_ok_low  (frm_wr_ok_low),
    .frm_wr_ok_high (frm_wr_ok_high),
    .frm_seal       (frm_seal),
    .frm_seal_paddr (frm_seal_paddr),
    .frm_nonempty   (frm_nonempty),
    .egr_valid      (egr_valid),
    .egr_ready      (egr_ready),
    .egr_paddr      (egr_paddr),
    .egr_rd_en      (egr_rd_en),
    .egr_rd_beat    (egr_rd_beat),
    .egr_rd_data    (egr_rd_data),
    .egr_low_done   (egr_low_done),
    .egr_frame_done (egr_frame_done),
    .drain_req      (drain_req),
    .drain_done     (drain_done)
  );

  page_egress u_page_egress (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .page_tdata     (page_tdata),
    .page_tuser     (page_tuser),
    .page_tlast     (page_tlast),
    .page_tvalid    (page_tvalid),
    .page_tready    (page_tready),
    .egr_valid      (egr_valid),
    .egr_ready      (egr_ready),
    .egr_paddr      (egr_paddr),
    .egr_rd_en      (egr_rd_en),
    .egr_rd_beat    (egr_rd_beat),
    .egr_rd_data    (egr_rd_data),
    .egr_low_done   (egr_low_done),
    .egr_frame_done (egr_frame_done)
  );

  // ================================================================
  // Records
  // ================================================================

  int          rec_count = 0;
  int          rec_len   [MAX_RECS];
  int          rec_hint  [MAX_RECS];
  bit          rec_rloc  [MAX_RECS];
  bit          rec_dead  [MAX_RECS];
  int          rec_src   [MAX_RECS];
  logic [31:0] rec_old   [MAX_RECS];
  logic [31:0] rec_loc   [MAX_RECS];
  bit          rec_updated [MAX_RECS];
  bit          rec_found   [MAX_RECS];
  bit          rec_taken   [MAX_RECS];

  function automatic logic [63:0] rec_key(input int index);
    return {16'hC0DE, 16'(index), mix64(64'(index))[31:0]};
  endfunction

  function automatic int rec_words(input int index);
    return 2 + (rec_len[index] + 7) / 8;
  endfunction

  // Record word: key, header, value zeroed past the length
  function automatic logic [63:0] rec_word(input int index, input int word);
    logic [63:0] value;
    int          first_byte;
    if (word == 0)
      return rec_key(index);
    if (word == 1)
      return {32'(index * 7 + 1), 14'd0, 2'(rec_hint[index]), 3'd0, 13'(rec_len[index])};
    value = mix64(rec_key(index) ^ 64'(word * 977));
    first_byte = (word - 2) * 8;
    for (int byte_index = 0; byte_index < 8; byte_index++)
      if (first_byte + byte_index >= rec_len[index])
        value[8*byte_index +: 8] = 8'd0;
    return value;
  endfunction

  // CRC-32C update over one record word, bytes in order, reflected
  function automatic logic [31:0] crc32c_word(input logic [31:0] crc, input logic [63:0] word);
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      crc = crc ^ {24'd0, word[8*byte_index +: 8]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? ((crc >> 1) ^ 32'h82F63B78) : (crc >> 1);
    end
    return crc;
  endfunction

  function automatic logic [31:0] rec_crc(input int index);
    logic [31:0] crc;
    crc = '1;
    for (int word = 0; word < rec_words(index); word++)
      crc = crc32c_word(crc, rec_word(index, word));
    return ~crc;
  endfunction

  function automatic int new_record(input int len, input int hint, input bit rloc, input bit dead);
    int index;
    index = rec_count;
    rec_count++;
    rec_len[index]     = len;
    rec_hint[index]    = hint;
    rec_rloc[index]    = rloc;
    rec_dead[index]    = dead;
    rec_src[index]     = rloc ? int'(random32() % 4) : 2;
    rec_old[index]     = {13'd77, 14'(index), 5'd3};
    rec_updated[index] = 1'b0;
    rec_found[index]   = 1'b0;
    rec_taken[index]   = 1'b0;
    return index;
  endfunction

  // Stream beat: the record's words from its source word, filler elsewhere
  function automatic logic [255:0] stream_beat(input int index, input int beat);
    logic [255:0] data;
    int           word;
    for (int slot = 0; slot < 4; slot++) begin
      word = 4 * beat + slot - rec_src[index];
      if (word >= 0 && word < rec_words(index))
        data[64*slot +: 64] = rec_word(index, word);
      else if (rec_rloc[index])
        data[64*slot +: 64] = mix64(64'(beat * 4 + slot) ^ 64'hDEAD);
      else
        data[64*slot +: 64] = '0;
    end
    return data;
  endfunction

  function automatic int stream_beats(input int index);
    return (rec_src[index] + rec_words(index) + 3) / 4;
  endfunction

  // ================================================================
  // Stimulus settings
  // ================================================================

  int  host_queue [$];
  int  rloc_queue [$];
  int  host_gap_pct   = 0;
  int  rloc_gap_pct   = 0;
  int  tready_low_pct = 0;
  int  st_busy_pct    = 0;
  int  room_low_pct   = 0;
  int  corrupt_index  = -1;
  bit  tready_force   = 1'b1;
  int  rloc_offset    = 2;

  // ================================================================
  // Host stream driver
  // ================================================================

  int host_index;
  int host_beat;
  int expected_host [$];

  always @(posedge clk) begin
    if (rst) begin
      host_valid <= 1'b0;
      host_head  <= '0;
      host_first <= 1'b0;
      host_last  <= 1'b0;
    end else begin
      if (host_valid && host_ready[host_head]) begin
        if (host_last) begin
          rec_taken[host_index] = 1'b1;
          host_valid <= 1'b0;
        end else begin
          host_beat = host_beat + 1;
          host_data  <= stream_beat(host_index, host_beat);
          host_first <= 1'b0;
          host_last  <= host_beat == stream_beats(host_index) - 1;
          if (host_index == corrupt_index && host_beat == 1)
            host_data <= stream_beat(host_index, host_beat) ^ 256'h1;
        end
      end
      if ((!host_valid || (host_ready[host_head] && host_last)) && host_queue.size() != 0
          && (random32() % 100) >= host_gap_pct) begin
        host_index = host_queue.pop_front();
        host_beat  = 0;
        expected_host.push_back(host_index);
        host_valid <= 1'b1;
        host_head  <= 3'(rec_hint[host_index] % NUM_HEADS);
        host_data  <= stream_beat(host_index, 0);
        host_first <= 1'b1;
        host_last  <= stream_beats(host_index) == 1;
        host_len   <= 13'(rec_len[host_index]);
        host_key   <= rec_key(host_index);
        host_tag   <= 5'(host_index);
      end
    end
  end

  // ================================================================
  // Relocation stream driver
  // ================================================================

  int rloc_index;
  int rloc_beat;

  always @(posedge clk) begin
    if (rst) begin
      rloc_valid <= 1'b0;
      rloc_head  <= '0;
      rloc_first <= 1'b0;
      rloc_last  <= 1'b0;
    end else begin
      if (rloc_valid && rloc_ready[rloc_head]) begin
        if (rloc_last) begin
          rec_taken[rloc_index] = 1'b1;
          rloc_valid <= 1'b0;
        end else begin
          rloc_beat = rloc_beat + 1;
          rloc_data  <= stream_beat(rloc_index, rloc_beat);
          rloc_first <= 1'b0;
          rloc_last  <= rloc_beat == stream_beats(rloc_index) - 1;
        end
      end
      if ((!rloc_valid || (rloc_ready[rloc_head] && rloc_last)) && rloc_queue.size() != 0
          && (random32() % 100) >= rloc_gap_pct) begin
        rloc_index = rloc_queue.pop_front();
        rloc_beat  = 0;
        rloc_valid    <= 1'b1;
        rloc_head     <= 3'(rec_hint[rloc_index] % NUM_HEADS);
        rloc_data     <= stream_beat(rloc_index, 0);
        rloc_first    <= 1'b1;
        rloc_last     <= stream_beats(rloc_index) == 1;
        rloc_len      <= 13'(rec_len[rloc_index]);
        rloc_src_word <= 2'(rec_src[rloc_index]);
        rloc_key      <= rec_key(rloc_index);
        rloc_old      <= rec_old[rloc_index];
        rloc_crc_ok   <= ~rec_dead[rloc_index];
      end
    end
  end

  // ================================================================
  // Segment grants, segment table, index room, page sink
  // ================================================================

  int next_segment = 100;
  int grant_wait   = 0;
  int seg_units [8192];
  bit seg_open  [8192];
  int st_ops    = 0;

  always @(posedge clk) begin
    if (rst) begin
      seg_gnt    <= '0;
      grant_wait = 3;
    end else begin
      seg_gnt <= '0;
      if (grant_wait > 0) begin
        grant_wait--;
      end else begin
        for (int head = 0; head < NUM_HEADS; head++) begin
          if (seg_req[head] && seg_gnt == '0 && grant_wait == 0) begin
            seg_gnt[head] <= 1'b1;
            seg_gnt_seg   <= 13'(next_segment);
            next_segment++;
            grant_wait = 2 + int'(random32() % 4);
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      st_ready         <= '0;
      upd_room         <= 1'b0;
      page_tready      <= 1'b0;
      now              <= 16'd5;
    end else begin
      for (int head = 0; head < NUM_HEADS; head++)
        st_ready[head] <= (random32() % 100) >= st_busy_pct;
      upd_room    <= (random32() % 100) >= room_low_pct;
      page_tready <= tready_force ? 1'b1 : ((random32() % 100) >= tready_low_pct);
      now         <= now + 16'd1;
    end
  end

  // Segment table operations
  always @(posedge clk) begin
    if (!rst) begin
      for (int head = 0; head < NUM_HEADS; head++) begin
        if (st_valid[head] && st_ready[head]) begin
          st_ops++;
          case (st_kind[head])
            ST_OPEN: begin
              if (seg_open[st_seg[head]])
                fail($sformatf("segment %0d opened twice", st_seg[head]));
              seg_open[st_seg[head]]  = 1'b1;
              seg_units[st_seg[head]] = 0;
            end
            ST_ADD: begin
              if (!seg_open[st_seg[head]])
                fail($sformatf("units added to segment %0d before it opened", st_seg[head]));
              seg_units[st_seg[head]] += int'(st_units[head]);
            end
            ST_SEAL: ;
            default: fail($sformatf("head %0d sent segment operation %0d", head, st_kind[head]));
          endcase
        end
      end
    end
  end

  // ================================================================
  // Update monitor
  // ================================================================

  always @(posedge clk) begin
    int index;
    if (!rst) begin
      if ($countones(head_hupd_valid) > 1)
        fail("two host updates in one cycle");
      if ($countones(head_rupd_valid) > 1)
        fail("two relocation updates in one cycle");
      for (int head = 0; head < NUM_HEADS; head++) begin
        if (head_hupd_valid[head]) begin
          index = int'(head_hupd_key[head][47:32]);
          if (expected_host.size() == 0 || expected_host[0] != index)
            fail($sformatf("host update for record %0d out of order", index));
          else
            void'(expected_host.pop_front());
          if (head_hupd_key[head] != rec_key(index) || head_hupd_tag[head] != 5'(index))
            fail($sformatf("host update fields wrong for record %0d", index));
          if (rec_updated[index])
            fail($sformatf("record %0d updated twice", index));
          if (rec_hint[index] % NUM_HEADS != head)
            fail($sformatf("record %0d placed by head %0d", index, head));
          rec_updated[index] = 1'b1;
          rec_loc[index]     = head_hupd_loc[head];
        end
        if (head_rupd_valid[head]) begin
          index = int'(head_rupd_key[head][47:32]);
          if (!rec_rloc[index] || rec_dead[index] || head_rupd_key[head] != rec_key(index))
            fail($sformatf("relocation update for record %0d not expected", index));
          if (head_rupd_old[head] != rec_old[index])
            fail($sformatf("relocation update of record %0d has old location %h",
                           index, head_rupd_old[head]));
          if (rec_updated[index])
            fail($sformatf("record %0d updated twice", index));
          rec_updated[index] = 1'b1;
          rec_loc[index]     = head_rupd_loc[head];
        end
      end
    end
  end

  // ================================================================
  // Page monitor
  // ================================================================

  logic [255:0] page_mem  [MAX_PAGES][512];
  logic [26:0]  page_addr [MAX_PAGES];
  logic [36:0]  page_user;
  int           page_count = 0;
  int           beat_count = 0;
  int           page_index [logic [26:0]];
  longint       first_beat_cycle [MAX_PAGES];
  bit           page_gap_seen = 1'b0;
  longint       last_tlast_cycle = 0;

  always @(posedge clk) begin
    if (!rst && page_tvalid && page_tready) begin
      if (beat_count == 0) begin
        first_beat_cycle[page_count] = longint'(cycle);
        page_addr[page_count] = page_tuser[26:0];
        page_user = page_tuser;
      end else if (page_tuser != page_user) begin
        fail("page_tuser changed inside a page");
      end
      page_mem[page_count][beat_count] = page_tdata;
      if (page_tlast != (beat_count == 511))
        fail($sformatf("page_tlast on beat %0d", beat_count));
      beat_count++;
      if (page_tlast) begin
        if (page_index.exists(page_tuser[26:0]))
          fail($sformatf("page %h sent twice", page_tuser[26:0]));
        page_index[page_tuser[26:0]] = page_count;
        page_count++;
        beat_count = 0;
        last_tlast_cycle = longint'(cycle);
      end
    end
  end

  // ================================================================
  // Unknown values after reset
  // ================================================================

  always @(posedge clk) begin
    if (!rst) begin
      if ($isunknown({host_ready, rloc_ready, head_hupd_valid, head_rupd_valid, frm_req,
                      frm_wr_en, frm_seal, frm_nonempty, seg_req, st_valid, frm_gnt,
                      frm_wr_ok_low, frm_wr_ok_high, egr_valid, egr_ready, egr_rd_en,
                      egr_low_done, egr_frame_done, drain_done}))
        fail("control output unknown");
      if ($isunknown({page_tvalid, page_tlast, page_tuser, page_tdata}))
        fail("page stream output unknown");
    end
  end

  // ================================================================
  // Page checks
  // ================================================================

  function automatic logic [63:0] page_word(input int page, input int word);
    return page_mem[page][word / 4][64*(word % 4) +: 64];
  endfunction

  bit covered [MAX_PAGES][2040];
  int full_slot_pages = 0;
  int spanning_records = 0;
  int dead_records = 0;

  task automatic check_pages();
    int   slots_used;
    int   prev_offset;
    int   offset;
    int   words;
    int   index;
    int   page;
    int   word;
    int   next_page;
    int   zero_errors;
    logic [15:0] entry;
    logic [63:0] trailer;
    logic [63:0] value;
    logic [26:0] addr;

    for (int p = 0; p < page_count; p++)
      for (int w = 0; w < 2040; w++)
        covered[p][w] = 1'b0;

    for (int p = 0; p < page_count; p++) begin
      slots_used  = 0;
      prev_offset = -1;
      for (int slot = 0; slot < 32; slot++) begin
        entry = page_mem[p][510 + slot / 16][16*(slot % 16) +: 16];
        if (!entry[15]) begin
          if (entry != 16'd0)
            fail($sformatf("page %h slot %0d unused but not zero", page_addr[p], slot));
          continue;
        end
        if (slot == 31)
          full_slot_pages++;
        if (slot != slots_used)
          fail($sformatf("page %h slot %0d used after a gap", page_addr[p], slot));
        slots_used++;
        offset = int'(entry[10:0]);
        if (offset <= prev_offset || offset >= 2040 || entry[13:11] != 3'd0)
          fail($sformatf("page %h slot %0d offset %0d out of order", page_addr[p], slot, offset));
        prev_offset = offset;
        value = page_word(p, offset);
        index = int'(value[47:32]);
        if (value[63:48] != 16'hC0DE || index >= rec_count || value != rec_key(index)) begin
          fail($sformatf("page %h slot %0d holds no known record", page_addr[p], slot));
          continue;
        end
        if (rec_found[index])
          fail($sformatf("record %0d placed twice", index));
        rec_found[index] = 1'b1;
        if (entry[14])
          dead_records++;
        if (offset + rec_words(index) + 1 > 2040)
          spanning_records++;
        if (entry[14] != rec_dead[index])
          fail($sformatf("record %0d slot dead bit %0d", index, entry[14]));
        if (!rec_dead[index] && rec_loc[index] != {page_addr[p], 5'(slot)})
          fail($sformatf("record %0d at %h but its update named %h", index,
                         {page_addr[p], 5'(slot)}, rec_loc[index]));
        words = rec_words(index);
        page  = p;
        word  = offset;
        for (int k = 0; k <= words; k++) begin
          if (word == 2040) begin
            addr = page_addr[page] + 27'd1;
            if (!page_index.exists(addr) || addr[13:0] == 14'd0) begin
              fail($sformatf("record %0d runs past page %h", index, page_addr[page]));
              break;
            end
            page = page_index[addr];
            word = 0;
          end
          covered[page][word] = 1'b1;
          value = page_word(page, word);
          if (k < words && value != rec_word(index, k))
            fail($sformatf("record %0d word %0d is %h, expected %h", index, k, value,
                           rec_word(index, k)));
          if (k == words) begin
            trailer = {31'd0, rec_dead[index], rec_crc(index)};
            if (value != trailer)
              fail($sformatf("record %0d trailer %h, expected %h", index, value, trailer));
          end
          word++;
        end
      end
    end

    // Words outside every record are zero
    zero_errors = 0;
    for (int p = 0; p < page_count; p++)
      for (int w = 0; w < 2040; w++)
        if (!covered[p][w] && page_word(p, w) != 64'd0)
          zero_errors++;
    if (zero_errors != 0)
      fail($sformatf("%0d words outside records are not zero", zero_errors));

    for (int index = 0; index < rec_count; index++) begin
      if (!rec_found[index])
        fail($sformatf("record %0d was not found in any page", index));
      if (rec_updated[index] == rec_dead[index])
        fail($sformatf("record %0d update count wrong", index));
    end
  endtask

  // Live units per segment against the placed records
  task automatic check_units();
    int expected [8192];
    int seg;
    for (int s = 0; s < 8192; s++)
      expected[s] = 0;
    for (int index = 0; index < rec_count; index++) begin
      if (!rec_dead[index]) begin
        seg = int'(rec_loc[index][31:19]);
        expected[seg] += int'(record_units(13'(rec_len[index])));
      end
    end
    for (int s = 0; s < 8192; s++)
      if (expected[s] != (seg_open[s] ? seg_units[s] : 0))
        fail($sformatf("segment %0d holds %0d units, expected %0d", s, seg_units[s], expected[s]));
  endtask

  // ================================================================
  // Phases
  // ================================================================

  task automatic wait_quiet(input int cycles);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(posedge clk);
      if (page_tvalid || host_valid || rloc_valid || host_queue.size() != 0
          || rloc_queue.size() != 0)
        quiet = 0;
      else
        quiet++;
    end
  endtask

  // Control inputs change on the falling edge, away from the gated clocks
  task automatic pulse_flush();
    @(negedge clk);
    flush_req = 1'b1;
    @(negedge clk);
    flush_req = 1'b0;
  endtask

  // Random traffic with back-pressure everywhere
  task automatic run_random(input int records);
    int index;
    int len;
    host_gap_pct   = 20;
    rloc_gap_pct   = 30;
    tready_force   = 1'b0;
    tready_low_pct = 20;
    st_busy_pct    = 20;
    room_low_pct   = 10;
    for (int n = 0; n < records; n++) begin
      case (random32() % 4)
        0:       len = int'(random32() % 64);
        1:       len = int'(random32() % 600);
        2:       len = 4096 - int'(random32() % 40);
        default: len = int'(random32() % 4097);
      endcase
      if (random32() % 3 == 0) begin
        index = new_record(len, int'(random32() % 4), 1'b1, (random32() % 8) == 0);
        rloc_queue.push_back(index);
      end else begin
        index = new_record(len, int'(random32() % 4), 1'b0, 1'b0);
        host_queue.push_back(index);
      end
    end
    wait_quiet(400);
  endtask

  // Equal records with hints in turn on both streams at full rate
  task automatic run_throughput(input int records, input int len, output real spacing);
    int index;
    int first_page;
    int last_page;
    longint stop_cycle;
    host_gap_pct   = 0;
    rloc_gap_pct   = 0;
    tready_force   = 1'b1;
    st_busy_pct    = 0;
    room_low_pct   = 0;
    first_page = page_count;
    for (int n = 0; n < records; n++) begin
      index = new_record(len, n % 4, 1'b0, 1'b0);
      host_queue.push_back(index);
      index = new_record(len, (n + rloc_offset) % 4, 1'b1, 1'b0);
      rloc_queue.push_back(index);
    end
    while (host_queue.size() > records / 8 && rloc_queue.size() > records / 8)
      @(posedge clk);
    stop_cycle = longint'(cycle);
    last_page = page_count - 1;
    wait_quiet(400);
    // Skip the first pages while the heads fill their first frames
    first_page = first_page + 6;
    spacing = real'(first_beat_cycle[last_page] - first_beat_cycle[first_page])
            / real'(last_page - first_page);
    $display("FIGURE page_cycles %0.1f (pages %0d to %0d, input until cycle %0d)",
             spacing, first_page, last_page, stop_cycle);
  endtask

  // Drain in mid-traffic: every page holding an earlier record must leave first
  task automatic run_drain(input int records);
    int index;
    int taken_before [$];
    bit done_early;
    for (int n = 0; n < records; n++) begin
      index = new_record(int'(random32() % 900), int'(random32() % 4), n % 2 == 1, 1'b0);
      if (rec_rloc[index])
        rloc_queue.push_back(index);
      else
        host_queue.push_back(index);
    end
    repeat (3000) @(posedge clk);
    rloc_gap_pct = 100;
    while (rloc_valid) @(posedge clk);
    @(posedge clk);
    for (int i = 0; i < rec_count; i++)
      if (rec_taken[i])
        taken_before.push_back(i);
    @(negedge clk);
    drain_req = 1'b1;
    while (!drain_done) @(posedge clk);
    foreach (taken_before[i]) begin
      index = taken_before[i];
      if (!rec_dead[index] && !page_index.exists(rec_loc[index][31:5]))
        fail($sformatf("drain done before the page of record %0d left", index));
    end
    @(negedge clk);
    drain_req = 1'b0;
    while (drain_done) @(posedge clk);
    rloc_gap_pct = 0;
    wait_quiet(400);
  endtask

  // ================================================================
  // Main sequence
  // ================================================================

  initial begin
    real spacing;
    int  seed;
    if ($value$plusargs("seed=%d", seed))
      rng_state = 32'(seed) ^ 32'h9E37_79B9;
    void'($value$plusargs("rloc_offset=%d", rloc_offset));
    if ($value$plusargs("corrupt=%d", corrupt_index))
      $display("corrupting one beat of record %0d", corrupt_index);

    flush_req        = 1'b0;
    drain_req        = 1'b0;
    idle_seal_cycles = 20'd0;
    host_gap_pct     = 0;

    repeat (20) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    idle_seal_cycles = 20'd300;
    run_random(400);
    pulse_flush();
    wait_quiet(600);

    @(negedge clk);
    idle_seal_cycles = 20'd0;
    run_throughput(800, 512, spacing);
    if (spacing > 512.5)
      fail($sformatf("pages left every %0.1f cycles under full load", spacing));

    run_drain(200);
    pulse_flush();
    wait_quiet(600);

    check_pages();
    check_units();
    $display("records %0d, pages %0d, segment operations %0d", rec_count, page_count, st_ops);
    $display("pages with 32 slots %0d, spanning records %0d, cancelled records %0d",
             full_slot_pages, spanning_records, dead_records);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    repeat (3_000_000) @(posedge clk);
    $display("ERROR: watchdog expired");
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
