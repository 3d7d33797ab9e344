// ----------------------------------------------------------------
// frame_pool.sv  Page frame macros, allocation and seal order
// ----------------------------------------------------------------

module frame_pool
  import otaru_pkg::*;
#(
  parameter int NUM_HEADS = 4
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  // Heads
  input  logic [NUM_HEADS-1:0]                  frm_req,
  output logic [NUM_HEADS-1:0]                  frm_gnt,
  input  logic [NUM_HEADS-1:0]                  frm_req_high,
  input  logic [NUM_HEADS-1:0]                  frm_wr_en,
  input  logic [NUM_HEADS-1:0][8:0]             frm_wr_beat,
  input  logic [NUM_HEADS-1:0][2:0]             frm_wr_sel,
  input  logic [NUM_HEADS-1:0][BEAT_W-1:0]      frm_wr_data,
  output logic [NUM_HEADS-1:0]                  frm_wr_ok_low,
  output logic [NUM_HEADS-1:0]                  frm_wr_ok_high,
  input  logic [NUM_HEADS-1:0]                  frm_seal,
  input  logic [NUM_HEADS-1:0][PUSER_W-1:0]     frm_seal_paddr,
  input  logic [NUM_HEADS-1:0]                  frm_nonempty,

  // Page egress
  output logic                                  egr_valid,
  input  logic                                  egr_ready,
  output logic [PUSER_W-1:0]                    egr_paddr,
  input  logic                                  egr_rd_en,
  input  logic [8:0]                            egr_rd_beat,
  output logic [BEAT_W-1:0]                     egr_rd_data,
  input  logic                                  egr_low_done,
  input  logic                                  egr_frame_done,

  // Drain handshake
  input  logic                                  drain_req,
  output logic                                  drain_done
);

  localparam int NUM_FRAMES = NUM_HEADS + 1;
  localparam int NUM_MACROS = 2 * NUM_FRAMES;
  localparam int MACRO_W    = $clog2(NUM_MACROS);
  localparam int HEAD_W     = $clog2(NUM_HEADS);

  // ================================================================
  // Root clock gate
  // ================================================================

  logic gclk;
  logic gate_enable;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // ================================================================
  // Declarations
  // ================================================================

  // Head ownership: the halves of the current page, and the page before
  // it while its slot table waits for a record that spans into the
  // current one. The macros are kept one-hot, so that write steering
  // decodes nothing behind the heads' write registers.
  logic [NUM_HEADS-1:0]                 low_valid;
  logic [NUM_HEADS-1:0][NUM_MACROS-1:0] cur_low;
  logic [NUM_HEADS-1:0]                 high_valid;
  logic [NUM_HEADS-1:0][NUM_MACROS-1:0] cur_high;
  logic [NUM_HEADS-1:0]                 old_valid;
  logic [NUM_HEADS-1:0][NUM_MACROS-1:0] old_low;
  logic [NUM_HEADS-1:0][NUM_MACROS-1:0] old_high;

  // Grants
  logic [NUM_HEADS-1:0]                 gnt_q;
  logic [NUM_MACROS-1:0]                gnt_macro_q;
  logic [HEAD_W-1:0]                 grant_next;

  // Sealed pages, each kept under its high macro
  logic [NUM_MACROS-1:0]                 queued;
  logic [NUM_MACROS-1:0]                 reading;
  logic [NUM_MACROS-1:0][MACRO_W-1:0]    page_low;
  logic [NUM_MACROS-1:0][NUM_MACROS-1:0] ahead;
  logic [PUSER_W-1:0]                    paddr [NUM_MACROS];
  logic [NUM_MACROS-1:0]                 has_data;
  logic [8:0]                            last_beat [NUM_MACROS];

  // Egress read
  logic [MACRO_W-1:0]          read_low;
  logic [MACRO_W-1:0]          read_high;
  logic                        read_low_held;
  logic [8:0]                  read_fill;
  logic [NUM_MACROS-1:0]       read_q;

  // Drain
  logic [NUM_MACROS-1:0]       noted_page;
  logic [NUM_MACROS-1:0]       noted_read;
  logic [NUM_HEADS-1:0]        noted_cur;
  logic [NUM_HEADS-1:0]        noted_old;
  logic                        drain_q;
  logic                        drain_active;
  logic                        drain_done_q;

  // ================================================================
  // Macro use
  // ================================================================

  // A macro is free when no head, queued page or egress read holds it.
  // Either macro of a frame can hold either half of any head's page.
  logic [NUM_MACROS-1:0] held;
  logic [NUM_MACROS-1:0] queue_held;
  logic [NUM_MACROS-1:0] read_held;
  logic [NUM_MACROS-1:0] free;

  always_comb begin
    for (int macro = 0; macro < NUM_MACROS; macro++) begin
      held[macro]       = 1'b0;
      queue_held[macro] = queued[macro];
      read_held[macro]  = reading[macro] | (read_low_held & (read_low == MACRO_W'(macro)));
      for (int head = 0; head < NUM_HEADS; head++)
        held[macro] = held[macro] | cur_low[head][macro] | cur_high[head][macro]
                    | old_low[head][macro] | old_high[head][macro];
      for (int page = 0; page < NUM_MACROS; page++)
        queue_held[macro] = queue_held[macro] | (queued[page] & (page_low[page] == MACRO_W'(macro)));
    end
  end

  assign free = ~held & ~queue_held & ~read_held;

  assign frm_wr_ok_low  = low_valid;
  assign frm_wr_ok_high = high_valid;

  // ================================================================
  // Write steering
  // ================================================================

  // Each head names the half it writes (current low, current high, older
  // page's slot table), so a write selects its macro in one gate
  logic [NUM_MACROS-1:0][NUM_HEADS-1:0] write_hit;

  always_comb begin
    for (int head = 0; head < NUM_HEADS; head++)
      for (int macro = 0; macro < NUM_MACROS; macro++)
        write_hit[macro][head] = (frm_wr_sel[head][0] & cur_low[head][macro])
                               | (frm_wr_sel[head][1] & cur_high[head][macro])
                               | (frm_wr_sel[head][2] & old_high[head][macro]);
  end

  // ================================================================
  // Macros
  // ================================================================

  logic [NUM_MACROS-1:0][BEAT_W-1:0] macro_rd_data;
  logic [NUM_MACROS-1:0]             read_en;
  logic                              read_zero;

  // Beats between the last written data beat and the slot table read as zero
  assign read_zero = (egr_rd_beat >= read_fill) & (egr_rd_beat[8:1] != 8'hFF);

  always_comb begin
    for (int macro = 0; macro < NUM_MACROS; macro++)
      read_en[macro] = egr_rd_en & ~read_zero
                     & ((egr_rd_beat[8] ? read_high : read_low) == MACRO_W'(macro));
  end

  // The frame blocks keep each pair of macros and their steering in one
  // scope, which the floorplan places as a mirrored pair on a channel
  for (genvar frame = 0; frame < NUM_FRAMES; frame++) begin : g_frame
    logic [1:0]             write_en;
    logic [1:0][8:0]        write_beat;
    logic [1:0][BEAT_W-1:0] write_data;
    logic [1:0][7:0]        address;

    always_comb begin
      for (int side = 0; side < 2; side++) begin
        write_beat[side] = '0;
        write_data[side] = '0;
        for (int head = 0; head < NUM_HEADS; head++) begin
          write_beat[side] = write_beat[side] | (write_hit[2*frame+side][head] ? frm_wr_beat[head] : 9'd0);
          write_data[side] = write_data[side] | (write_hit[2*frame+side][head] ? frm_wr_data[head] : '0);
        end
        write_en[side] = |write_hit[2*frame+side];
        address[side]  = write_en[side] ? write_beat[side][7:0] : egr_rd_beat[7:0];
      end
    end

    sram_frame u_low (
      .clk   (clk),
      .ce    (write_en[0] | read_en[2*frame]),
      .we    (write_en[0]),
      .addr  (address[0]),
      .wdata (write_data[0]),
      .rdata (macro_rd_data[2*frame])
    );

    sram_frame u_high (
      .clk   (clk),
      .ce    (write_en[1] | read_en[2*frame+1]),
      .we    (write_en[1]),
      .addr  (address[1]),
      .wdata (write_data[1]),
      .rdata (macro_rd_data[2*frame+1])
    );

    // Last data beat written since the macro was granted, kept per macro
    // because the two halves of a page can lie in any two macros
    for (genvar side = 0; side < 2; side++) begin : g_fill
      always_ff @(posedge gclk) begin
        if (gnt_macro_q[2*frame+side]) begin
          has_data[2*frame+side] <= 1'b0;
        end else if (write_en[side] && write_beat[side][8:1] != 8'hFF) begin
          has_data[2*frame+side]  <= 1'b1;
          last_beat[2*frame+side] <= write_beat[side];
        end
      end
    end
  end

  // Read select, one cycle after the access
  always_ff @(posedge gclk) begin
    if (rst)
      read_q <= '0;
    else
      read_q <= read_en;
  end

  always_comb begin
    egr_rd_data = '0;
    for (int macro = 0; macro < NUM_MACROS; macro++)
      egr_rd_data = egr_rd_data | (read_q[macro] ? macro_rd_data[macro] : '0);
  end

  // ================================================================
  // Grants
  // ================================================================

  logic                 free_any;
  logic [NUM_MACROS-1:0] free_macro;
  logic [NUM_HEADS-1:0] asking_low;
  logic [NUM_HEADS-1:0] asking_high;
  logic [NUM_HEADS-1:0] asking;
  logic                 grant;
  logic                 grant_high;
  logic [HEAD_W-1:0]    grant_head;

  // A head asks for its high half only while it holds a low one. In the
  // cycle after a low grant the head has not yet seen the grant, and a
  // head whose relocated record spans still shows the old page's beat.
  assign asking_low  = frm_req & ~gnt_q;
  assign asking_high = frm_req_high & low_valid & ~high_valid & ~gnt_q;

  always_comb begin
    free_any   = 1'b0;
    free_macro = '0;
    for (int macro = NUM_MACROS - 1; macro >= 0; macro--) begin
      if (free[macro]) begin
        free_any   = 1'b1;
        free_macro = NUM_MACROS'(1) << macro;
      end
    end
  end

  // A half that completes a page goes first, because it brings the
  // next seal nearer. Heads take turns within each kind.
  assign grant_high = asking_high != '0;
  assign asking     = grant_high ? asking_high : asking_low;
  assign grant      = free_any & (asking != '0);

  always_comb begin
    grant_head = grant_next;
    for (int offset = NUM_HEADS - 1; offset >= 0; offset--) begin
      if (asking[(int'(grant_next) + offset) % NUM_HEADS])
        grant_head = HEAD_W'((int'(grant_next) + offset) % NUM_HEADS);
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      gnt_q       <= '0;
      gnt_macro_q <= '0;
      grant_next  <= '0;
      low_valid   <= '0;
      high_valid  <= '0;
      old_valid   <= '0;
      cur_low     <= '0;
      cur_high    <= '0;
      old_low     <= '0;
      old_high    <= '0;
    end else begin
      gnt_q       <= '0;
      gnt_macro_q <= grant ? free_macro : '0;
      for (int head = 0; head < NUM_HEADS; head++) begin
        if (frm_seal[head]) begin
          if (old_valid[head]) begin
            old_valid[head] <= 1'b0;
            old_low[head]   <= '0;
            old_high[head]  <= '0;
          end else begin
            low_valid[head]  <= 1'b0;
            high_valid[head] <= 1'b0;
            cur_low[head]    <= '0;
            cur_high[head]   <= '0;
          end
        end
      end
      if (grant) begin
        grant_next <= (int'(grant_head) == NUM_HEADS - 1) ? '0 : grant_head + 1'b1;
        if (grant_high) begin
          high_valid[grant_head] <= 1'b1;
          cur_high[grant_head]   <= free_macro;
        end else begin
          gnt_q[grant_head]      <= 1'b1;
          low_valid[grant_head]  <= 1'b1;
          high_valid[grant_head] <= 1'b0;
          old_valid[grant_head]  <= low_valid[grant_head];
          cur_low[grant_head]    <= free_macro;
          cur_high[grant_head]   <= '0;
          old_low[grant_head]    <= cur_low[grant_head];
          old_high[grant_head]   <= cur_high[grant_head];
        end
      end
    end
  end

  assign frm_gnt = gnt_q;

  // ================================================================
  // Seal order and egress
  // ================================================================

  logic [NUM_HEADS-1:0][MACRO_W-1:0]    seal_low;
  logic [NUM_HEADS-1:0][NUM_MACROS-1:0] seal_high;
  logic [NUM_MACROS-1:0]             sealing;
  logic [NUM_MACROS-1:0]             oldest;
  logic [MACRO_W-1:0]                oldest_page;
  logic                              handoff;
  logic [NUM_MACROS-1:0]             read_onehot;
  logic [NUM_MACROS-1:0]             finished;
  logic [NUM_MACROS-1:0]             leaving;

  always_comb begin
    sealing = '0;
    for (int head = 0; head < NUM_HEADS; head++) begin
      seal_low[head]  = '0;
      for (int macro = 0; macro < NUM_MACROS; macro++)
        if (old_valid[head] ? old_low[head][macro] : cur_low[head][macro])
          seal_low[head] = seal_low[head] | MACRO_W'(macro);
      seal_high[head] = old_valid[head] ? old_high[head] : cur_high[head];
      if (frm_seal[head])
        sealing = sealing | seal_high[head];
    end
  end

  always_comb begin
    for (int page = 0; page < NUM_MACROS; page++)
      oldest[page] = queued[page] & ((ahead[page] & queued) == '0);
  end

  always_comb begin
    oldest_page = '0;
    egr_paddr   = '0;
    for (int page = 0; page < NUM_MACROS; page++) begin
      if (oldest[page]) begin
        oldest_page = MACRO_W'(page);
        egr_paddr   = paddr[page];
      end
    end
  end

  assign egr_valid = queued != '0;
  assign handoff   = egr_valid & egr_ready;

  // A page finishes after the next one has started its reads, so the
  // finished page is the other reading one when there are two
  always_comb begin
    for (int page = 0; page < NUM_MACROS; page++)
      read_onehot[page] = read_high == MACRO_W'(page);
    finished = ((reading & ~read_onehot) != '0) ? (reading & ~read_onehot) : read_onehot;
    leaving  = egr_frame_done ? finished : '0;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      queued        <= '0;
      reading       <= '0;
      read_low_held <= 1'b0;
    end else begin
      if (egr_low_done)
        read_low_held <= 1'b0;
      if (handoff)
        read_low_held <= 1'b1;
      for (int page = 0; page < NUM_MACROS; page++) begin
        if (sealing[page])
          queued[page] <= 1'b1;
        if (handoff && oldest[page]) begin
          queued[page]  <= 1'b0;
          reading[page] <= 1'b1;
        end
        if (leaving[page])
          reading[page] <= 1'b0;
      end
    end
  end

  // Pages sealed in one cycle queue in macro order. A new seal also
  // clears its column, so that no stale entry from an earlier page under
  // the same macro puts it ahead of older ones.
  always_ff @(posedge gclk) begin
    for (int page = 0; page < NUM_MACROS; page++) begin
      if (sealing[page]) begin
        for (int other = 0; other < NUM_MACROS; other++)
          ahead[page][other] <= queued[other] | (sealing[other] & (other < page));
      end else if (sealing != '0) begin
        ahead[page] <= ahead[page] & ~sealing;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int head = 0; head < NUM_HEADS; head++) begin
      for (int page = 0; page < NUM_MACROS; page++) begin
        if (frm_seal[head] && seal_high[head][page]) begin
          paddr[page]    <= frm_seal_paddr[head];
          page_low[page] <= seal_low[head];
        end
      end
    end
  end

  // A page whose data ends in its low half has only its slot table in
  // the high macro
  logic [8:0] oldest_fill;

  always_comb begin
    if (has_data[oldest_page])
      oldest_fill = last_beat[oldest_page] + 9'd1;
    else if (has_data[page_low[oldest_page]])
      oldest_fill = last_beat[page_low[oldest_page]] + 9'd1;
    else
      oldest_fill = '0;
  end

  always_ff @(posedge gclk) begin
    if (handoff) begin
      read_high <= oldest_page;
      read_low  <= page_low[oldest_page];
      read_fill <= oldest_fill;
    end
  end

  // ================================================================
  // Drain
  // ================================================================

  // A drain notes every page that holds a record when it starts. Open
  // pages are noted by head and move to their high macro when sealed,
  // and a queued page moves to the read side when egress takes it. A
  // head whose record spans into its next page keeps its note for that
  // page, since the record's end lies there.
  logic                  drain_start;
  logic [NUM_MACROS-1:0] taken;
  logic [NUM_MACROS-1:0] page_seen;
  logic [NUM_MACROS-1:0] read_seen;
  logic [NUM_HEADS-1:0]  cur_seen;
  logic [NUM_HEADS-1:0]  old_seen;
  logic [NUM_MACROS-1:0] page_next;
  logic [NUM_MACROS-1:0] read_next;
  logic [NUM_HEADS-1:0]  cur_next;
  logic [NUM_HEADS-1:0]  old_next;

  assign drain_start = drain_req & ~drain_q;
  assign taken       = handoff ? oldest : '0;

  always_comb begin
    page_seen = drain_start ? (queued | sealing) : noted_page;
    read_seen = drain_start ? reading : noted_read;
    cur_seen  = drain_start ? frm_nonempty : noted_cur;
    old_seen  = drain_start ? old_valid : noted_old;

    page_next = page_seen & ~taken;
    read_next = (read_seen & ~leaving) | (page_seen & taken);
    cur_next  = cur_seen;
    old_next  = old_seen;

    for (int head = 0; head < NUM_HEADS; head++) begin
      if (frm_seal[head] && old_valid[head] && old_seen[head]) begin
        page_next      = page_next | seal_high[head];
        old_next[head] = 1'b0;
      end
      if (frm_seal[head] && !old_valid[head] && cur_seen[head]) begin
        page_next      = page_next | seal_high[head];
        cur_next[head] = frm_nonempty[head];
      end
      if (grant && !grant_high && int'(grant_head) == head && low_valid[head])
        old_next[head] = cur_next[head];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      drain_q      <= 1'b0;
      drain_active <= 1'b0;
      drain_done_q <= 1'b0;
      noted_page   <= '0;
      noted_read   <= '0;
      noted_cur    <= '0;
      noted_old    <= '0;
    end else begin
      drain_q    <= drain_req;
      noted_page <= page_next;
      noted_read <= read_next;
      noted_cur  <= cur_next;
      noted_old  <= old_next;
      if (drain_start)
        drain_active <= 1'b1;
      if (!drain_req) begin
        drain_active <= 1'b0;
        drain_done_q <= 1'b0;
      end else if (drain_active && page_next == '0 && read_next == '0
                   && cur_next == '0 && old_next == '0) begin
        drain_done_q <= 1'b1;
      end
    end
  end

  assign drain_done = drain_done_q;

  // ================================================================
  // Clock gate enable
  // ================================================================

  assign gate_enable = rst | (frm_req != '0) | (frm_req_high != '0) | (frm_wr_en != '0)
                     | (frm_seal != '0) | (gnt_q != '0) | (gnt_macro_q != '0)
                     | egr_rd_en | (read_q != '0)
                     | egr_low_done | egr_frame_done | handoff
                     | (drain_req ^ drain_q) | (drain_active & ~drain_done_q);

endmodule
