// ----------------------------------------------------------------
// pool_tb.sv  Unit bench: frame pool drains and macro lending
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module pool_tb;
  import otaru_pkg::*;

  localparam int NUM_HEADS  = 3;
  localparam int MAX_RECS   = 1024;
  localparam int CROSS_HEAD = NUM_HEADS - 1;
  localparam int WAIT_LIMIT = 20000;

  // Head states and cross phases, as numbered in the log head
  localparam int HEAD_BOUND  = 0;
  localparam int HEAD_TAIL   = 2;
  localparam int CROSS_FRAME = 3;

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

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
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

  logic [NUM_HEADS-1:0]             head_hupd_valid;
  logic [NUM_HEADS-1:0][KEY_W-1:0]  head_hupd_key;
  logic [NUM_HEADS-1:0][LOC_W-1:0]  head_hupd_loc;
  logic [NUM_HEADS-1:0][TAG_W-1:0]  head_hupd_tag;
  logic [NUM_HEADS-1:0]             head_rupd_valid;
  logic [NUM_HEADS-1:0][KEY_W-1:0]  head_rupd_key;
  logic [NUM_HEADS-1:0][LOC_W-1:0]  head_rupd_loc;
  logic [NUM_HEADS-1:0][LOC_W-1:0]  head_rupd_old;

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
  logic [NUM_HEADS-1:0][2:0]         st_kind;
  logic [NUM_HEADS-1:0][SEG_W-1:0]   st_seg;
  logic [NUM_HEADS-1:0][UNITS_W-1:0] st_units;
  logic [NUM_HEADS-1:0][TIME_W-1:0]  st_time;

  logic               flush_req = 1'b0;
  logic               drain_req = 1'b0;
  logic               drain_done;
  logic [15:0]        now;

  logic               egr_valid;
  logic               egr_ready;
  logic [PUSER_W-1:0] egr_paddr;
  logic               egr_rd_en;
  logic [8:0]         egr_rd_beat;
  logic [255:0]       egr_rd_data;
  logic               egr_low_done;
  logic               egr_frame_done;

  logic [255:0]       page_tdata;
  logic [PUSER_W-1:0] page_tuser;
  logic               page_tlast;
  logic               page_tvalid;
  logic               page_tready;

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
      .rloc_crc_ok      (1'b1),
      .hupd_valid       (head_hupd_valid[head]),
      .hupd_key         (head_hupd_key[head]),
      .hupd_loc         (head_hupd_loc[head]),
      .hupd_tag         (head_hupd_tag[head]),
      .rupd_valid       (head_rupd_valid[head]),
      .rupd_key         (head_rupd_key[head]),
      .rupd_loc         (head_rupd_loc[head]),
      .rupd_old         (head_rupd_old[head]),
      .upd_room         (1'b1),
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
      .st_ready         (1'b1),
      .st_kind          (st_kind[head]),
      .st_seg           (st_seg[head]),
      .st_units         (st_units[head]),
      .st_time          (st_time[head]),
      .flush_req        (flush_req),
      .drain_req        (drain_req),
      .idle_seal_cycles (20'd0),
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

  int rec_count = 0;
  int rec_len  [MAX_RECS];
  int rec_head [MAX_RECS];
  int rec_src  [MAX_RECS];
  int host_queue [$];
  int rloc_queue [$];

  // Only placement matters here, so the stream carries a plain pattern
  function automatic logic [255:0] stream_beat(input int index, input int beat);
    return {8{16'(index), 16'(beat)}};
  endfunction

  function automatic int stream_beats(input int index);
    return (rec_src[index] + int'(record_words(13'(rec_len[index]))) + 2) / 4;
  endfunction

  task automatic add_record(input int len, input int head, input bit rloc);
    rec_len[rec_count]  = len;
    rec_head[rec_count] = head;
    rec_src[rec_count]  = rloc ? int'(random32() % 4) : 2;
    if (rloc)
      rloc_queue.push_back(rec_count);
    else
      host_queue.push_back(rec_count);
    rec_count++;
  endtask

  // ================================================================
  // Host stream driver
  // ================================================================

  int host_index;
  int host_beat;

  always @(posedge clk) begin
    if (rst) begin
      host_valid <= 1'b0;
      host_head  <= '0;
      host_first <= 1'b0;
      host_last  <= 1'b0;
    end else begin
      if (host_valid && host_ready[host_head]) begin
        if (host_last) begin
          host_valid <= 1'b0;
        end else begin
          host_beat = host_beat + 1;
          host_data  <= stream_beat(host_index, host_beat);
          host_first <= 1'b0;
          host_last  <= host_beat == stream_beats(host_index) - 1;
        end
      end
      if ((!host_valid || (host_ready[host_head] && host_last)) && host_queue.size() != 0) begin
        host_index = host_queue.pop_front();
        host_beat  = 0;
        host_valid <= 1'b1;
        host_head  <= 3'(rec_head[host_index]);
        host_data  <= stream_beat(host_index, 0);
        host_first <= 1'b1;
        host_last  <= stream_beats(host_index) == 1;
        host_len   <= 13'(rec_len[host_index]);
        host_key   <= {16'hC0DE, 16'(host_index), 32'h0};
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
          rloc_valid <= 1'b0;
        end else begin
          rloc_beat = rloc_beat + 1;
          rloc_data  <= stream_beat(rloc_index, rloc_beat);
          rloc_first <= 1'b0;
          rloc_last  <= rloc_beat == stream_beats(rloc_index) - 1;
        end
      end
      if ((!rloc_valid || (rloc_ready[rloc_head] && rloc_last)) && rloc_queue.size() != 0) begin
        rloc_index = rloc_queue.pop_front();
        rloc_beat  = 0;
        rloc_valid    <= 1'b1;
        rloc_head     <= 3'(rec_head[rloc_index]);
        rloc_data     <= stream_beat(rloc_index, 0);
        rloc_first    <= 1'b1;
        rloc_last     <= stream_beats(rloc_index) == 1;
        rloc_len      <= 13'(rec_len[rloc_index]);
        rloc_src_word <= 2'(rec_src[rloc_index]);
        rloc_key      <= {16'hC0DE, 16'(rloc_index), 32'h0};
        rloc_old      <= {13'd77, 14'(rloc_index), 5'd3};
      end
    end
  end

  // ================================================================
  // Segment grants and page sink
  // ================================================================

  int next_segment = 100;
  int grant_wait   = 0;
  bit page_hold    = 1'b0;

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
      page_tready <= 1'b0;
      now         <= 16'd5;
    end else begin
      page_tready <= ~page_hold;
      now         <= now + 16'd1;
    end
  end

  // ================================================================
  // Seal and page monitors
  // ================================================================

  int sealed_count [logic [PUSER_W-1:0]];
  int left_count   [logic [PUSER_W-1:0]];

  always @(posedge clk) begin
    if (!rst) begin
      for (int head = 0; head < NUM_HEADS; head++)
        if (frm_seal[head])
          sealed_count[frm_seal_paddr[head]] = sealed_count.exists(frm_seal_paddr[head])
                                             ? sealed_count[frm_seal_paddr[head]] + 1 : 1;
      if (page_tvalid && page_tready && page_tlast)
        left_count[page_tuser] = left_count.exists(page_tuser) ? left_count[page_tuser] + 1 : 1;
    end
  end

  function automatic bit page_left(input logic [PADDR_W-1:0] paddr);
    foreach (left_count[user])
      if (user[PADDR_W-1:0] == paddr)
        return 1'b1;
    return 1'b0;
  endfunction

  // ================================================================
  // Macros held by each head
  // ================================================================

  // A head holds two macros at most, or three while the old page of a
  // spanning relocated record waits for its slot table. A low grant
  // clears the head's high half, and no high grant may follow in the
  // next cycle, when the head has not yet seen its low grant.
  logic [NUM_HEADS-1:0] granted_low;
  logic [NUM_HEADS-1:0] over_held;
  int                   held_most [NUM_HEADS];

  always @(posedge clk) begin
    int held;
    if (rst) begin
      granted_low = '0;
      over_held   = '0;
    end else begin
      for (int head = 0; head < NUM_HEADS; head++) begin
        held = $countones(u_frame_pool.cur_low[head]) + $countones(u_frame_pool.cur_high[head])
             + $countones(u_frame_pool.old_low[head]) + $countones(u_frame_pool.old_high[head]);
        if (held > held_most[head])
          held_most[head] = held;
        if (held > (u_frame_pool.old_valid[head] ? 3 : 2)) begin
          if (!over_held[head])
            fail($sformatf("head %0d holds %0d macros (old page held %0d)", head, held,
                           u_frame_pool.old_valid[head]));
          over_held[head] = 1'b1;
        end else begin
          over_held[head] = 1'b0;
        end
        if (granted_low[head] && frm_wr_ok_high[head])
          fail($sformatf("head %0d granted a high macro in the cycle after its low grant", head));
      end
      granted_low = frm_gnt;
    end
  end

  // ================================================================
  // Case control
  // ================================================================

  string case_name;
  int    case_errors;
  string failed_cases = "";

  task automatic start_case(input string name);
    @(negedge clk);
    rst       = 1'b1;
    drain_req = 1'b0;
    flush_req = 1'b0;
    page_hold = 1'b0;
    host_queue.delete();
    rloc_queue.delete();
    sealed_count.delete();
    left_count.delete();
    for (int head = 0; head < NUM_HEADS; head++)
      held_most[head] = 0;
    repeat (10) @(negedge clk);
    rst = 1'b0;
    case_name   = name;
    case_errors = errors;
  endtask

  // Flush, let every page leave, and account for every seal
  task automatic end_case();
    int    quiet;
    int    waited;
    string held_list;
    @(negedge clk);
    page_hold = 1'b0;
    flush_req = 1'b1;
    @(negedge clk);
    flush_req = 1'b0;

    quiet  = 0;
    waited = 0;
    while (quiet < 1000 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
      if (page_tvalid || host_valid || rloc_valid || frm_req != '0 || egr_valid)
        quiet = 0;
      else
        quiet++;
    end
    if (quiet < 1000)
      fail($sformatf("pages still moving %0d cycles after the flush", WAIT_LIMIT));
    if (host_queue.size() + rloc_queue.size() != 0)
      fail($sformatf("%0d records never taken", host_queue.size() + rloc_queue.size()));

    foreach (sealed_count[paddr])
      if (sealed_count[paddr] != 1 || !left_count.exists(paddr) || left_count[paddr] != 1)
        fail($sformatf("page %h sealed %0d times, left %0d times", paddr, sealed_count[paddr],
                       left_count.exists(paddr) ? left_count[paddr] : 0));
    foreach (left_count[paddr])
      if (!sealed_count.exists(paddr))
        fail($sformatf("page %h left without a seal", paddr));

    held_list = "";
    for (int head = 0; head < NUM_HEADS; head++)
      held_list = {held_list, $sformatf(" %0d", held_most[head])};
    $display("case %-17s %0d pages, most macros held%s, %s", case_name, sealed_count.size(),
             held_list, (errors == case_errors) ? "passed"
                        : $sformatf("failed with %0d errors", errors - case_errors));
    if (errors != case_errors)
      failed_cases = {failed_cases, " ", case_name};
  endtask

  // Hold the drain until done, which must not come before any of the
  // pages named
  task automatic finish_drain(input logic [PADDR_W-1:0] pages [$]);
    int waited;
    waited = 0;
    while (!drain_done && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (!drain_done)
      fail($sformatf("drain not done %0d cycles after it started", WAIT_LIMIT));
    else
      foreach (pages[index])
        if (!page_left(pages[index]))
          fail($sformatf("drain done before page %h left", pages[index]));
    @(negedge clk);
    drain_req = 1'b0;
    page_hold = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // ================================================================
  // Drain around a seal
  // ================================================================

  // The drain starts offset cycles after the cycle in which head 1
  // raises frm_seal for its first page, which ends in the high half
  task automatic drain_at_seal(input int offset);
    int                 waited;
    logic [PADDR_W-1:0] sealed;
    for (int n = 0; n < 60; n++)
      add_record(200, 1, 1'b0);

    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(g_head[1].u_log_head.table_high_step && !g_head[1].u_log_head.seal_old)
               && waited < WAIT_LIMIT);
    if (waited == WAIT_LIMIT) begin
      fail("head 1 never wrote a slot table");
      return;
    end

    if (offset < 0)
      drain_req = 1'b1;
    @(negedge clk);
    if (!frm_seal[1] || frm_nonempty[1])
      fail("head 1 not sealing with its page closed");
    sealed = frm_seal_paddr[1][PADDR_W-1:0];
    repeat ((offset > 0) ? offset : 0) @(negedge clk);
    drain_req = 1'b1;
    $display("drain starts %s the seal of page %h",
             (offset < 0) ? "a cycle before" : (offset == 0) ? "in the cycle of" : "a cycle after", sealed);
    finish_drain('{sealed});
  endtask

  // ================================================================
  // Spanning relocated record with macros free
  // ================================================================

  task automatic span_free();
    int waited;
    for (int n = 0; n < 6; n++)
      add_record(4096, CROSS_HEAD, 1'b1);
    waited = 0;
    while (!u_frame_pool.old_valid[CROSS_HEAD] && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!u_frame_pool.old_valid[CROSS_HEAD])
      fail($sformatf("no relocated record spanned on head %0d", CROSS_HEAD));
  endtask

  // ================================================================
  // Drain while a spanning record waits for its next page
  // ================================================================

  // Three relocated records take the last head to word 1526, so that a
  // record of 515 words ends with its trailer in the next page. Egress
  // is held and the other heads fill the pool. The drain starts while
  // the last head waits at beat 510 for a macro (a relocated record in
  // S_TAIL for its low macro, a host record after the early seal for its
  // next frame), or early, a few beats before the cross.
  task automatic drain_at_cross(input bit host_record, input bit early);
    int                 waited;
    logic [PADDR_W-1:0] start_page;
    logic [PADDR_W-1:0] end_page;

    add_record(4096, CROSS_HEAD, 1'b1);
    add_record(4096, CROSS_HEAD, 1'b1);
    add_record(3944, CROSS_HEAD, 1'b1);
    waited = 0;
    while ((rloc_queue.size() != 0 || rloc_valid || g_head[CROSS_HEAD].u_log_head.state != HEAD_BOUND)
           && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (g_head[CROSS_HEAD].u_log_head.next_pos != 11'd1526)
      fail($sformatf("head %0d at word %0d before the spanning record", CROSS_HEAD,
                     g_head[CROSS_HEAD].u_log_head.next_pos));

    // Fill the pool with egress held
    page_hold = 1'b1;
    for (int n = 0; n < 16; n++)
      add_record(3000, n % 2, host_record);
    waited = 0;
    for (int full = 0; full < 20 && waited < WAIT_LIMIT; waited++) begin
      @(negedge clk);
      full = (u_frame_pool.free == '0) ? full + 1 : 0;
    end
    if (waited == WAIT_LIMIT) begin
      fail("pool never full with egress held");
      return;
    end

    add_record(4096, CROSS_HEAD, ~host_record);
    waited = 0;
    for (int stuck = 0; stuck < (early ? 1 : 50) && waited < WAIT_LIMIT; waited++) begin
      @(negedge clk);
      if (early ? (g_head[CROSS_HEAD].u_log_head.wr_beat >= 9'd500
                   && !g_head[CROSS_HEAD].u_log_head.at_cross)
                : (g_head[CROSS_HEAD].u_log_head.at_cross && frm_req[CROSS_HEAD]
                   && (host_record ? (g_head[CROSS_HEAD].u_log_head.cross_phase == CROSS_FRAME)
                                   : (g_head[CROSS_HEAD].u_log_head.rec_hold_old
                                      && g_head[CROSS_HEAD].u_log_head.state == HEAD_TAIL))))
        stuck++;
      else
        stuck = 0;
    end
    if (waited == WAIT_LIMIT) begin
      fail($sformatf("head %0d never reached the cross", CROSS_HEAD));
      return;
    end

    start_page = g_head[CROSS_HEAD].u_log_head.rec_loc[LOC_W-1:SLOT_W];
    end_page   = start_page + 1'b1;
    $display("drain starts with head %0d at beat %0d in state %0d, pages %h and %h", CROSS_HEAD,
             g_head[CROSS_HEAD].u_log_head.wr_beat, g_head[CROSS_HEAD].u_log_head.state,
             start_page, end_page);
    drain_req = 1'b1;
    repeat (20) @(negedge clk);
    page_hold = 1'b0;
    finish_drain('{start_page, end_page});
  endtask

  // ================================================================
  // Main sequence
  // ================================================================

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      rng_state = 32'(seed) ^ 32'h9E37_79B9;

    start_case("drain_before_seal");
    drain_at_seal(-1);
    end_case();

    start_case("drain_in_seal");
    drain_at_seal(0);
    end_case();

    start_case("drain_after_seal");
    drain_at_seal(1);
    end_case();

    start_case("span_free");
    span_free();
    end_case();

    start_case("cross_relocated");
    drain_at_cross(1'b0, 1'b0);
    end_case();

    start_case("cross_host");
    drain_at_cross(1'b1, 1'b0);
    end_case();

    start_case("before_relocated");
    drain_at_cross(1'b0, 1'b1);
    end_case();

    start_case("before_host");
    drain_at_cross(1'b1, 1'b1);
    end_case();

    $display("records %0d, cycles %0d, errors %0d", rec_count, cycle, errors);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("failed cases:%s", failed_cases);
      $display("FAIL");
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    repeat (1_000_000) @(posedge clk);
    $display("ERROR: watchdog expired in case %s", case_name);
    $display("FAIL");
    $fatal(1);
  end

endmodule
