// ----------------------------------------------------------------
// frame_pool.sv  Page frames, allocation and seal order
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
  output logic [2:0]                            frm_gnt_id,
  input  logic [NUM_HEADS-1:0]                  frm_wr_en,
  input  logic [NUM_HEADS-1:0][8:0]             frm_wr_beat,
  input  logic [NUM_HEADS-1:0][BEAT_W-1:0]      frm_wr_data,
  output logic [NUM_HEADS-1:0]                  frm_wr_ok_low,
  output logic [NUM_HEADS-1:0]                  frm_wr_ok_high,
  input  logic [NUM_HEADS-1:0]                  frm_seal,
  input  logic [NUM_HEADS-1:0][PADDR_W-1:0]     frm_seal_paddr,
  input  logic [NUM_HEADS-1:0]                  frm_nonempty,

  // Page egress
  output logic                                  egr_valid,
  input  logic                                  egr_ready,
  output logic [2:0]                            egr_frame,
  output logic [PADDR_W-1:0]                    egr_paddr,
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

  // Head ownership: the current frame, and the frame of a page whose
  // slot table waits for a record that spans into the current one
  logic [NUM_HEADS-1:0]        cur_valid;
  logic [NUM_HEADS-1:0][2:0]   cur_frame;
  logic [NUM_HEADS-1:0]        old_valid;
  logic [NUM_HEADS-1:0][2:0]   old_frame;
  logic [NUM_HEADS-1:0]        gnt_q;
  logic [2:0]                  gnt_id_q;
  logic [$clog2(NUM_HEADS)-1:0] grant_next;

  // Frame state
  logic [NUM_FRAMES-1:0]       queued;
  logic [NUM_FRAMES-1:0]       reading;
  logic [NUM_FRAMES-1:0]       low_full;
  logic [NUM_FRAMES-1:0]       high_full;
  logic [NUM_FRAMES-1:0]       noted_page;
  logic [NUM_FRAMES-1:0]       noted_read;
  logic [NUM_FRAMES-1:0][NUM_FRAMES-1:0] ahead;
  logic [PADDR_W-1:0]          paddr [NUM_FRAMES];
  logic [8:0]                  fill  [NUM_FRAMES];

  // Egress read
  logic [2:0]                  read_frame;
  logic [8:0]                  read_fill;
  logic [NUM_FRAMES-1:0]       read_low_q;
  logic [NUM_FRAMES-1:0]       read_high_q;
  logic                        drain_q;
  logic                        drain_active;
  logic                        drain_done_q;

  // ================================================================
  // Ownership decode
  // ================================================================

  logic [NUM_FRAMES-1:0][NUM_HEADS-1:0] own_cur;
  logic [NUM_FRAMES-1:0][NUM_HEADS-1:0] own_old;
  logic [NUM_FRAMES-1:0]                held;
  logic [NUM_HEADS-1:0]                 table_beat;
  logic [NUM_HEADS-1:0][2:0]            seal_frame;

  always_comb begin
    for (int frame = 0; frame < NUM_FRAMES; frame++) begin
      held[frame] = 1'b0;
      for (int head = 0; head < NUM_HEADS; head++) begin
        own_cur[frame][head] = cur_valid[head] & (cur_frame[head] == 3'(frame));
        own_old[frame][head] = old_valid[head] & (old_frame[head] == 3'(frame));
        held[frame] = held[frame] | own_cur[frame][head] | own_old[frame][head];
      end
    end
  end

  // Beats 510 and 511 go to the older frame while a head holds two
  always_comb begin
    for (int head = 0; head < NUM_HEADS; head++) begin
      table_beat[head] = frm_wr_beat[head][8:1] == 8'hFF;
      seal_frame[head] = old_valid[head] ? old_frame[head] : cur_frame[head];
      frm_wr_ok_low[head]  = 1'b0;
      frm_wr_ok_high[head] = 1'b0;
      for (int frame = 0; frame < NUM_FRAMES; frame++) begin
        frm_wr_ok_low[head]  = frm_wr_ok_low[head]  | (own_cur[frame][head] & ~low_full[frame]);
        frm_wr_ok_high[head] = frm_wr_ok_high[head] | (own_cur[frame][head] & ~high_full[frame]);
      end
    end
  end

  // ================================================================
  // Frames
  // ================================================================

  logic [NUM_FRAMES-1:0][NUM_HEADS-1:0] write_hit;
  logic [NUM_FRAMES-1:0][BEAT_W-1:0]    frame_rd_data;
  logic                                 read_zero;

  // Beats between the last written data beat and the slot table read as zero
  assign read_zero = (egr_rd_beat >= read_fill) & (egr_rd_beat[8:1] != 8'hFF);

  for (genvar frame = 0; frame < NUM_FRAMES; frame++) begin : g_frame
    logic              low_ce;
    logic              high_ce;
    logic              write_low;
    logic              write_high;
    logic              read_low;
    logic              read_high;
    logic [7:0]        write_addr;
    logic [8:0]        write_beat;
    logic [BEAT_W-1:0] write_data;
    logic [BEAT_W-1:0] low_rd_data;
    logic [BEAT_W-1:0] high_rd_data;

    // Write steering
    always_comb begin
      write_beat = '0;
      write_data = '0;
      for (int head = 0; head < NUM_HEADS; head++) begin
        write_hit[frame][head] = frm_wr_en[head]
                               & ((own_cur[frame][head] & ~(old_valid[head] & table_beat[head]))
                                | (own_old[frame][head] & table_beat[head]));
        write_beat = write_beat | (write_hit[frame][head] ? frm_wr_beat[head] : 9'd0);
        write_data = write_data | (write_hit[frame][head] ? frm_wr_data[head] : '0);
      end
    end

    assign write_low  = |write_hit[frame] & ~write_beat[8];
    assign write_high = |write_hit[frame] &  write_beat[8];
    assign write_addr = write_beat[7:0];

    assign read_low  = egr_rd_en & (read_frame == 3'(frame)) & ~egr_rd_beat[8] & ~read_zero;
    assign read_high = egr_rd_en & (read_frame == 3'(frame)) &  egr_rd_beat[8] & ~read_zero;

    assign low_ce  = write_low | read_low;
    assign high_ce = write_high | read_high;

    sram_frame u_low (
      .clk   (clk),
      .ce    (low_ce),
      .we    (write_low),
      .addr  (write_low ? write_addr : egr_rd_beat[7:0]),
      .wdata (write_data),
      .rdata (low_rd_data)
    );

    sram_frame u_high (
      .clk   (clk),
      .ce    (high_ce),
      .we    (write_high),
      .addr  (write_high ? write_addr : egr_rd_beat[7:0]),
      .wdata (write_data),
      .rdata (high_rd_data)
    );

    // Read select, one cycle after the access
    always_ff @(posedge gclk) begin
      if (rst) begin
        read_low_q[frame]  <= 1'b0;
        read_high_q[frame] <= 1'b0;
      end else begin
        read_low_q[frame]  <= read_low;
        read_high_q[frame] <= read_high;
      end
    end

    assign frame_rd_data[frame] = (read_low_q[frame]  ? low_rd_data  : '0)
                                | (read_high_q[frame] ? high_rd_data : '0);

    // Data beats written since the grant
    always_ff @(posedge gclk) begin
      if (gnt_q != '0 && gnt_id_q == 3'(frame))
        fill[frame] <= '0;
      else if (|write_hit[frame] && write_beat[8:1] != 8'hFF)
        fill[frame] <= write_beat + 9'd1;
    end
  end

  always_comb begin
    egr_rd_data = '0;
    for (int frame = 0; frame < NUM_FRAMES; frame++)
      egr_rd_data = egr_rd_data | frame_rd_data[frame];
  end

  // ================================================================
  // Grants
  // ================================================================

  logic [NUM_FRAMES-1:0] free;
  logic                  free_any;
  logic [2:0]            free_frame;
  logic [NUM_HEADS-1:0]  asking;
  logic                  grant;
  logic [$clog2(NUM_HEADS)-1:0] grant_head;

  assign free   = ~held & ~queued & ~low_full;
  assign asking = frm_req & ~gnt_q;

  always_comb begin
    free_any   = 1'b0;
    free_frame = '0;
    for (int frame = NUM_FRAMES - 1; frame >= 0; frame--) begin
      if (free[frame]) begin
        free_any   = 1'b1;
        free_frame = 3'(frame);
      end
    end
  end

  // Round robin from the head after the last one granted
  always_comb begin
    grant_head = grant_next;
    for (int offset = NUM_HEADS - 1; offset >= 0; offset--) begin
      if (asking[(int'(grant_next) + offset) % NUM_HEADS])
        grant_head = $clog2(NUM_HEADS)'((int'(grant_next) + offset) % NUM_HEADS);
    end
  end

  assign grant = free_any & (asking != '0);

  always_ff @(posedge gclk) begin
    if (rst) begin
      gnt_q      <= '0;
      grant_next <= '0;
      cur_valid  <= '0;
      old_valid  <= '0;
    end else begin
      gnt_q <= '0;
      for (int head = 0; head < NUM_HEADS; head++) begin
        if (frm_seal[head]) begin
          if (old_valid[head])
            old_valid[head] <= 1'b0;
          else
            cur_valid[head] <= 1'b0;
        end
      end
      if (grant) begin
        gnt_q[grant_head]      <= 1'b1;
        grant_next             <= (int'(grant_head) == NUM_HEADS - 1) ? '0 : grant_head + 1'b1;
        cur_valid[grant_head]  <= 1'b1;
        old_valid[grant_head]  <= cur_valid[grant_head];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (grant) begin
      gnt_id_q              <= free_frame;
      cur_frame[grant_head] <= free_frame;
      old_frame[grant_head] <= cur_frame[grant_head];
    end
  end

  assign frm_gnt    = gnt_q;
  assign frm_gnt_id = gnt_id_q;

  // ================================================================
  // Seal order and egress
  // ================================================================

  logic [NUM_FRAMES-1:0] sealing;
  logic [NUM_FRAMES-1:0] oldest;
  logic                  handoff;
  logic [NUM_FRAMES-1:0] read_onehot;
  logic [NUM_FRAMES-1:0] finished;
  logic [NUM_FRAMES-1:0] leaving;

  always_comb begin
    sealing = '0;
    for (int head = 0; head < NUM_HEADS; head++)
      for (int frame = 0; frame < NUM_FRAMES; frame++)
        if (frm_seal[head] && seal_frame[head] == 3'(frame))
          sealing[frame] = 1'b1;
  end

  always_comb begin
    for (int frame = 0; frame < NUM_FRAMES; frame++)
      oldest[frame] = queued[frame] & ((ahead[frame] & queued) == '0);
  end

  always_comb begin
    egr_frame = '0;
    egr_paddr = '0;
    for (int frame = 0; frame < NUM_FRAMES; frame++) begin
      if (oldest[frame]) begin
        egr_frame = 3'(frame);
        egr_paddr = paddr[frame];
      end
    end
  end

  assign egr_valid = queued != '0;
  assign handoff   = egr_valid & egr_ready;

  // A page finishes after the next one has started its reads, so the
  // finished frame is the other reading one when there are two
  always_comb begin
    for (int frame = 0; frame < NUM_FRAMES; frame++)
      read_onehot[frame] = read_frame == 3'(frame);
    finished = ((reading & ~read_onehot) != '0) ? (reading & ~read_onehot) : read_onehot;
    leaving  = egr_frame_done ? finished : '0;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      queued    <= '0;
      reading   <= '0;
      low_full  <= '0;
      high_full <= '0;
    end else begin
      for (int frame = 0; frame < NUM_FRAMES; frame++) begin
        if (sealing[frame]) begin
          queued[frame]    <= 1'b1;
          low_full[frame]  <= 1'b1;
          high_full[frame] <= 1'b1;
        end
        if (handoff && oldest[frame]) begin
          queued[frame]  <= 1'b0;
          reading[frame] <= 1'b1;
        end
        if (egr_low_done && read_frame == 3'(frame))
          low_full[frame] <= 1'b0;
        if (leaving[frame]) begin
          reading[frame]   <= 1'b0;
          high_full[frame] <= 1'b0;
        end
      end
    end
  end

  // Frames sealed in one cycle queue in frame order. A new seal also
  // clears its column, so that no stale entry from an earlier page of
  // the same frame puts it ahead of older ones.
  always_ff @(posedge gclk) begin
    for (int frame = 0; frame < NUM_FRAMES; frame++) begin
      if (sealing[frame]) begin
        for (int other = 0; other < NUM_FRAMES; other++)
          ahead[frame][other] <= queued[other] | (sealing[other] & (other < frame));
      end else if (sealing != '0) begin
        ahead[frame] <= ahead[frame] & ~sealing;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int head = 0; head < NUM_HEADS; head++)
      for (int frame = 0; frame < NUM_FRAMES; frame++)
        if (frm_seal[head] && seal_frame[head] == 3'(frame))
          paddr[frame] <= frm_seal_paddr[head];
  end

  logic [8:0] oldest_fill;

  always_comb begin
    oldest_fill = '0;
    for (int frame = 0; frame < NUM_FRAMES; frame++)
      if (oldest[frame])
        oldest_fill = fill[frame];
  end

  always_ff @(posedge gclk) begin
    if (handoff) begin
      read_frame <= egr_frame;
      read_fill  <= oldest_fill;
    end
  end

  // ================================================================
  // Drain
  // ================================================================

  logic [NUM_FRAMES-1:0] open_nonempty;

  always_comb begin
    for (int frame = 0; frame < NUM_FRAMES; frame++)
      open_nonempty[frame] = ((own_cur[frame] & frm_nonempty) != '0) | (own_old[frame] != '0);
  end

  // A frame can hold a page still leaving and a newer open page at once,
  // so the two are noted apart. A noted page moves to the read side when
  // egress takes it.
  logic [NUM_FRAMES-1:0] taken;
  logic [NUM_FRAMES-1:0] page_next;
  logic [NUM_FRAMES-1:0] read_next;

  assign taken = handoff ? oldest : '0;

  always_comb begin
    if (drain_req && !drain_q) begin
      page_next = queued | open_nonempty;
      read_next = reading;
    end else begin
      page_next = noted_page & ~taken;
      read_next = (noted_read & ~leaving) | (noted_page & taken);
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      drain_q      <= 1'b0;
      drain_active <= 1'b0;
      drain_done_q <= 1'b0;
      noted_page   <= '0;
      noted_read   <= '0;
    end else begin
      drain_q    <= drain_req;
      noted_page <= page_next;
      noted_read <= read_next;
      if (drain_req && !drain_q)
        drain_active <= 1'b1;
      if (!drain_req) begin
        drain_active <= 1'b0;
        drain_done_q <= 1'b0;
      end else if (drain_active && page_next == '0 && read_next == '0) begin
        drain_done_q <= 1'b1;
      end
    end
  end

  assign drain_done = drain_done_q;

  // ================================================================
  // Clock gate enable
  // ================================================================

  assign gate_enable = rst | (frm_req != '0) | (frm_wr_en != '0) | (frm_seal != '0) | (gnt_q != '0)
                     | egr_rd_en | (read_low_q != '0) | (read_high_q != '0)
                     | egr_low_done | egr_frame_done | handoff
                     | (drain_req ^ drain_q) | (drain_active & ~drain_done_q);

endmodule
