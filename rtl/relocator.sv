// ----------------------------------------------------------------
// relocator.sv  Victim page parser, liveness check, re-insertion
// ----------------------------------------------------------------

module relocator
  import otaru_pkg::*;
#(
  parameter int NUM_HEADS = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Victim page stream
  input  logic [255:0]         vic_tdata,
  input  logic [PUSER_W-1:0]   vic_tuser,
  input  logic                 vic_tlast,
  input  logic                 vic_tvalid,
  output logic                 vic_tready,

  // Relocated records to the heads
  output logic                 rloc_valid,
  output logic [2:0]           rloc_head,
  input  logic [NUM_HEADS-1:0] rloc_ready,
  output logic [255:0]         rloc_data,
  output logic                 rloc_first,
  output logic                 rloc_last,
  output logic [LEN_W-1:0]     rloc_len,
  output logic [1:0]           rloc_src_word,
  output logic [KEY_W-1:0]     rloc_key,
  output logic [LOC_W-1:0]     rloc_old,
  output logic                 rloc_crc_ok,

  // Hazard match and bitmap lookup
  output logic                 hz_match_valid,
  output logic [KEY_W-1:0]     hz_match_key,
  input  logic                 hz_match_hit,
  input  logic [HAZARD_ENTRIES-1:0] hz_valid_mask,
  input  logic                 hz_rel_valid,
  input  logic [TAG_W-1:0]     hz_rel_tag,
  output logic                 bm_lookup_valid,
  output logic [16:0]          bm_lookup_granule,
  input  logic                 bm_lookup_bit,

  // Window exchanges
  output logic                 win_req,
  output logic                 win_write,
  output logic [39:0]          win_addr,
  input  logic                 win_done,
  input  logic                 win_error,
  input  logic                 win_restart,
  input  logic [39:0]          map_base,

  // Victim hand-over, answers and ends
  input  logic                 victim_valid,
  output logic                 victim_ready,
  input  logic [SEG_W-1:0]     victim_seg,
  input  logic [SCORE_W-1:0]   victim_score,
  output logic                 victim_done,
  output logic                 victim_abort,
  input  logic                 vans_valid,
  input  logic                 vans_abort,
  input  logic                 vend_valid,
  input  logic [SEG_W-1:0]     vend_seg,
  input  logic [14:0]          vend_pages,

  // Drains
  output logic                 frame_drain_req,
  input  logic                 frame_drain_done,
  output logic                 idx_drain_req,
  input  logic                 idx_drain_done,

  // Messages to the index stream
  output logic                 rnot_valid,
  input  logic                 rnot_ready,
  output logic [1:0]           rnot_type,
  output logic [127:0]         rnot_data,

  // Status
  output logic                 stat_victim_busy,
  output logic [SEG_W-1:0]     stat_victim_seg,
  output logic [14:0]          stat_victim_pages,
  output logic [15:0]          stat_victim_errors
);

  localparam int BEAT_DEPTH   = 4;
  localparam int RECORD_LIMIT = 4;
  localparam int SKID_DEPTH   = 4;

  // Parse modes
  localparam logic [1:0] M_HEADER  = 2'd0;
  localparam logic [1:0] M_RECORD  = 2'd1;
  localparam logic [1:0] M_PAD     = 2'd2;

  // Victim sequencer states
  localparam logic [3:0] C_IDLE       = 4'd0;
  localparam logic [3:0] C_ANNOUNCE   = 4'd1;
  localparam logic [3:0] C_RUN        = 4'd2;
  localparam logic [3:0] C_FRAME_ON   = 4'd3;
  localparam logic [3:0] C_FRAME_OFF  = 4'd4;
  localparam logic [3:0] C_INDEX_ON   = 4'd5;
  localparam logic [3:0] C_INDEX_OFF  = 4'd6;
  localparam logic [3:0] C_WINDOW_ON  = 4'd7;
  localparam logic [3:0] C_WINDOW_OFF = 4'd8;
  localparam logic [3:0] C_RETRY      = 4'd9;
  localparam logic [3:0] C_AXI_ERROR  = 4'd10;
  localparam logic [3:0] C_DONE       = 4'd11;
  localparam logic [3:0] C_HAZARD     = 4'd12;

  // Error sources
  localparam logic [1:0] E_CRC   = 2'd0;
  localparam logic [1:0] E_PARSE = 2'd1;
  localparam logic [1:0] E_AXI   = 2'd2;

  // ================================================================
  // Declarations
  // ================================================================

  logic gated_clk;

  // Sequencer
  logic [3:0]         ctl_state;
  logic [SEG_W-1:0]   victim_segment;
  logic [SCORE_W-1:0] victim_points;
  logic               vend_seen;
  logic [14:0]        vend_count;
  logic [14:0]        pages_done;
  logic               window_valid;
  logic               window_half;
  logic [1:0]         half_taken;
  logic [1:0]         half_finished;
  logic               op_write;
  logic               op_half;
  logic               op_error;
  logic [25:0]        window_address;
  logic               done_pulse;
  logic               abort_pulse;
  logic               flush;
  logic               active;
  logic               idle;

  // Errors and notices
  logic               err_wait;
  logic [1:0]         err_source;
  logic               abort_pending;
  logic               crc_request;
  logic [PAGE_W-1:0]  crc_page;
  logic               pend_err;
  logic [7:0]         pend_kind;
  logic [PAGE_W-1:0]  pend_page;
  logic               pend_discard;
  logic               notice_valid;
  logic [1:0]         notice_type;
  logic [127:0]       notice_data;
  logic               notice_free;
  logic               load_crc_notice;
  logic               load_parse_notice;
  logic               load_axi_notice;
  logic               answer;
  logic               frozen;
  logic               pipe_empty;
  logic               vic_stop;

  // Skid buffer
  logic [255:0]          skid_data [SKID_DEPTH];
  logic [PUSER_W-1:0]    skid_user [SKID_DEPTH];
  logic                  skid_last [SKID_DEPTH];
  logic                  skid_end [SKID_DEPTH];
  logic [8:0]            skid_beat [SKID_DEPTH];
  logic [1:0]            skid_write_index;
  logic [1:0]            skid_read_index;
  logic [SKID_DEPTH-1:0] skid_head;
  logic [SKID_DEPTH-1:0] skid_fill;
  logic [SKID_DEPTH-1:0] fill_taken;
  logic [SKID_DEPTH-1:0] fill_kept;
  logic                  skid_ready;
  logic                  vic_push;
  logic [8:0]            in_beat;
  logic                  in_end;

  // Parse stage
  logic              p_valid;
  logic [255:0]      p_data;
  logic [8:0]        p_beat;
  logic [PAGE_W-1:0] p_page;
  logic [CARRY_W-1:0] p_carried;
  logic [SEG_W-1:0]  p_seg;
  logic              p_last;
  logic              p_end;
  logic              p_checked;
  logic              p_take;
  logic              p_free;
  logic              p_done;
  logic [1:0]        p_mode;
  logic [1:0]        p_ptr;
  logic [9:0]        rec_rem;
  logic [2:0]        rec_len_low;
  logic              rec_phantom;
  logic              rec_cancel;
  logic              p_fill;
  logic [9:0]        fill_tail;
  logic              page_open;
  logic              late_seen;
  logic              drop_page;
  logic              discard_page;
  logic              have_page;
  logic [PAGE_W-1:0] last_page;
  logic [10:0]       start_pos [SLOTS_PER_PAGE];
  logic [5:0]        start_count;
  logic              slot_bad;
  logic              late_valid;
  logic [7:0]        late_kind;
  logic [PAGE_W-1:0] late_page;
  logic [10:0]       late_left;
  logic [2:0]        rec_inflight;
  logic              lookup_busy;
  logic              carry_live;

  // Output side
  logic              q_valid;
  logic              out_valid;
  logic              out_hold;
  logic              out_pop;
  logic              out_fill;
  logic              out_xfer;

  // ================================================================
  // Root clock gate
  // ================================================================

  logic gate_enable;

  assign gate_enable = rst | (ctl_state != C_IDLE) | vic_tvalid | skid_fill[0] | p_valid
                     | victim_valid | notice_valid | out_valid | done_pulse | abort_pulse;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ================================================================
  // Port registers and skid buffer
  // ================================================================

  // Header facts of a word: zero, not a header, record words
  function automatic logic [11:0] word_facts(input logic [63:0] word);
    logic bad;
    bad = (word[12:0] > 13'd4096) | ~word[24] | (|word[15:13]) | (|word[23:18]) | (|word[31:25]);
    return {word == '0, bad, record_words(word[12:0])};
  endfunction

  assign vic_tready = skid_ready & ~rst;
  assign vic_push   = vic_tvalid & skid_ready;
  assign in_end     = vic_tlast | (in_beat == 9'd511);

  // The free entry loads whenever tready is high and a transfer commits it.
  // This keeps the late tvalid off the enables of the 284-bit entries.
  always_ff @(posedge gated_clk) begin
    if (skid_ready) begin
      skid_data[skid_write_index] <= vic_tdata;
      skid_user[skid_write_index] <= vic_tuser;
      skid_last[skid_write_index] <= vic_tlast;
      skid_end[skid_write_index]  <= in_end;
      skid_beat[skid_write_index] <= in_beat;
    end
  end

  // Beats are numbered as they enter, so the count stays off the parse decision
  always_ff @(posedge gated_clk) begin
    if (rst)
      in_beat <= 9'd0;
    else if (vic_push)
      in_beat <= in_end ? 9'd0 : in_beat + 9'd1;
  end

  // Fill level as a thermometer code. Ready looks only at the level before
  // this cycle's take, so it never waits for the parse decision. A free
  // parse stage selects between two levels made ready in advance, and both
  // agree when the buffer is empty.
  assign fill_taken = vic_push ? {skid_fill[SKID_DEPTH-1:1], 1'b1} : {1'b0, skid_fill[SKID_DEPTH-1:1]};
  assign fill_kept  = vic_push ? {skid_fill[SKID_DEPTH-2:0], 1'b1} : skid_fill;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      skid_write_index <= 2'd0;
      skid_read_index  <= 2'd0;
      skid_head        <= SKID_DEPTH'(1);
      skid_fill        <= '0;
      skid_ready       <= 1'b1;
    end else begin
      if (vic_push)
        skid_write_index <= skid_write_index + 2'd1;
      if (p_take) begin
        skid_read_index <= skid_read_index + 2'd1;
        skid_head       <= {skid_head[SKID_DEPTH-2:0], skid_head[SKID_DEPTH-1]};
      end
      skid_fill  <= p_free ? fill_taken : fill_kept;
      skid_ready <= (vic_push ? ~skid_fill[SKID_DEPTH-2] : ~skid_fill[SKID_DEPTH-1]) & ~vic_stop;
    end
  end

  // ================================================================
  // Parse stage registers
  // ================================================================

  assign p_free = ~p_valid | p_done;
  assign p_take = skid_fill[0] & p_free;

  logic [11:0] p_facts [4];

  always_ff @(posedge gated_clk) begin
    if (p_take) begin
      for (int word = 0; word < 4; word++)
        p_facts[word] <= word_facts(skid_data[skid_read_index][64*word +: 64]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (p_take) begin
      p_data <= skid_data[skid_read_index];
      p_page <= skid_user[skid_read_index][PAGE_W-1:0];
      p_seg  <= skid_user[skid_read_index][PADDR_W-1:PAGE_W];
      p_carried <= skid_user[skid_read_index][PUSER_W-1:PADDR_W];
      p_last <= skid_last[skid_read_index];
      p_end  <= skid_end[skid_read_index];
      p_beat <= skid_beat[skid_read_index];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      p_valid <= 1'b0;
    else if (p_free)
      p_valid <= skid_fill[0];
  end

  // ================================================================
  // Segment decode
  // ================================================================

  logic [63:0] p_word [4];
  logic        slot_beat;
  logic [1:0]  ptr;
  logic [2:0]  avail;
  logic        at_header;
  logic [63:0] key_word;
  logic [63:0] next_word;
  logic        split_header;
  logic        split_cut;
  logic        last_word;
  logic        header_void;
  logic        header_bad;
  logic        header_wait;
  logic [63:0] len_word;
  logic [11:0] next_facts;
  logic [11:0] len_facts;
  logic        len_zero;
  logic [12:0] len_raw;
  logic        len_bad;
  logic [9:0]  total_words;
  logic [9:0]  rem_here;
  logic        rec_ends;
  logic [2:0]  seg_end;
  logic [2:0]  data_end;
  logic        has_last_data;
  logic        beat_finished;
  logic        cancel_now;

  for (genvar word = 0; word < 4; word++) begin : g_word
    assign p_word[word] = p_data[64*word +: 64];
  end

  assign slot_beat = (p_beat[8:1] == 8'hFF);
  // The pointer is zero whenever a filler run is on
  assign ptr       = p_ptr;
  assign avail     = 3'd4 - {1'b0, ptr};
  assign at_header = (p_mode == M_HEADER) & ~p_fill;
  assign key_word  = p_word[ptr];

  // A header in the last word of a beat takes its length word from the next
  // beat, which waits in the skid buffer
  always_comb begin
    next_word = '0;
    for (int entry = 0; entry < SKID_DEPTH; entry++)
      next_word |= skid_data[entry][63:0] & {64{skid_head[entry]}};
  end

  assign split_header = at_header & (ptr == 2'd3);
  assign split_cut    = split_header & p_end;
  assign last_word    = split_header & (p_beat == 9'd509);

  assign next_facts = word_facts(next_word);

  always_comb begin
    if (p_fill) begin
      len_word  = '0;
      len_facts = word_facts('0);
    end else if (split_header) begin
      len_word  = next_word;
      len_facts = next_facts;
    end else if (at_header) begin
      len_word  = p_word[ptr + 2'd1];
      len_facts = p_facts[ptr + 2'd1];
    end else begin
      len_word  = p_word[0];
      len_facts = p_facts[0];
    end
  end

  // Word 2039, a zero word 1, a word 1 cut off by tlast and a word 1 that no
  // record can have end the records of the page. While the next beat is
  // missing its entry holds stale or unknown data, so wait.
  assign header_wait = split_header & ~last_word & ~p_end & ~skid_fill[0];
  assign header_void = last_word | split_cut | (~header_wait & (len_zero | len_bad));
  assign header_bad  = ~last_word & ~split_cut & ~header_wait & ~len_zero & len_bad;

  assign len_zero    = len_facts[11];
  assign len_bad     = len_facts[10];
  assign total_words = len_facts[9:0];
  assign len_raw     = len_word[12:0];
  assign rem_here    = at_header ? total_words : rec_rem;

  assign rec_ends      = (rem_here <= {7'd0, avail});
  assign seg_end       = rec_ends ? ({1'b0, ptr} + rem_here[2:0]) : 3'd4;
  assign data_end      = rec_ends ? (seg_end - 3'd1) : 3'd4;
  assign has_last_data = (rem_here >= 10'd2) & (rem_here <= {7'd0, avail} + 10'd1);
  assign beat_finished = ~rec_ends | (seg_end == 3'd4);
  assign cancel_now    = p_fill | (~at_header & rec_cancel);

  // ================================================================
  // Parse control
  // ================================================================

  logic        window_ok;
  logic        credit_ok;
  logic        record_ok;
  logic        base_ok;
  logic        fill_go;
  logic        late_go;
  logic        check_go;
  logic        discard_go;
  logic        stale_beat;
  logic        discarding;
  logic        slot_go;
  logic        data_ok;
  logic        pad_go;
  logic        bad_go;
  logic        start_go;
  logic        start_drop;
  logic        continue_go;
  logic        segment_go;
  logic        to_q;
  logic        consume;
  logic        page_window_request;
  logic        end_reached;
  logic        carry_real;
  logic        carry_wait;
  logic        end_carry_go;
  logic [2:0]  beat_count;

  assign window_ok  = window_valid & (window_half == p_page[PAGE_W-1]);
  assign credit_ok  = ({1'b0, beat_count} + {3'd0, q_valid}) < 4'(BEAT_DEPTH);
  assign record_ok  = (rec_inflight < 3'(RECORD_LIMIT));
  assign carry_real = (p_mode == M_RECORD) & ~rec_phantom;
  assign frozen     = out_hold | err_wait | abort_pending | (pend_err & ~carry_real);

  assign base_ok     = active & ~frozen & ~p_fill & ~late_valid & p_valid;
  assign fill_go     = active & p_fill & credit_ok;
  assign late_go     = active & late_valid & ~p_fill;
  // Beats of a page that was never opened are the tail of an aborted victim's page
  assign stale_beat  = ~page_open & ~discard_page & (p_beat != 9'd0);
  assign discarding  = discard_page | stale_beat;
  assign discard_go  = base_ok & discarding;
  assign slot_go     = base_ok & ~discarding & slot_beat;
  assign check_go    = base_ok & ~discarding & ~slot_beat & (p_beat == 9'd0) & ~p_checked & ~carry_wait;
  assign data_ok     = base_ok & ~discarding & ~slot_beat & ((p_beat != 9'd0) | p_checked);
  assign pad_go      = data_ok & ((p_mode == M_PAD) | ((p_mode == M_HEADER) & header_void));
  assign bad_go      = data_ok & (p_mode == M_HEADER) & header_bad & ~drop_page;
  assign start_go    = data_ok & (p_mode == M_HEADER) & ~header_void & ~header_wait & ~drop_page
                     & window_ok & record_ok & credit_ok;
  assign start_drop  = data_ok & (p_mode == M_HEADER) & ~header_void & ~header_wait & drop_page;
  assign continue_go = data_ok & (p_mode == M_RECORD) & (rec_phantom | credit_ok);
  assign segment_go  = fill_go | start_go | start_drop | continue_go;
  assign to_q        = fill_go | start_go | (continue_go & ~rec_phantom);

  assign page_window_request = data_ok & (p_mode == M_HEADER) & ~header_void & ~header_wait & ~drop_page
                             & ~window_ok;

  assign p_done  = (idle & p_valid) | discard_go | slot_go | pad_go
                 | ((start_go | start_drop | continue_go) & beat_finished);
  assign consume = p_done & active;

  assign end_reached  = vend_seen & (pages_done >= vend_count) & ~p_valid;
  assign end_carry_go = active & end_reached & carry_real & ~p_fill & ~pend_err & ~late_valid
                      & ~out_hold & ~err_wait & ~abort_pending & ~lookup_busy;

  // Beat-0 checks of a new page
  logic order_bad;
  logic page_follows;

  assign order_bad    = (p_seg != victim_segment) | (have_page & (p_page <= last_page));
  assign page_follows = have_page & (p_page == last_page + 14'd1);

  // A record carried into a page left out is judged by its lookup, which
  // may still be on its way
  assign carry_wait = carry_real & ~page_follows & lookup_busy;

  // Slot table check against the parsed starts
  logic slot_mismatch;

  always_comb begin
    logic [15:0] entry;
    logic [4:0]  index;
    logic        expected;
    slot_mismatch = (start_count > 6'd32);
    for (int slot = 0; slot < 16; slot++) begin
      entry    = p_data[16*slot +: 16];
      index    = {p_beat[0], 4'(slot)};
      expected = ({1'b0, index} < start_count);
      if (entry[15] != expected)
        slot_mismatch = 1'b1;
      if (entry[15] && (entry[10:0] != start_pos[index]))
        slot_mismatch = 1'b1;
    end
  end

  // Words of the record past the data area of a cut page
  logic [9:0] cut_rem;
  logic [9:0] cut_tail;

  assign cut_rem  = rec_rem;
  assign cut_tail = ({1'b0, cut_rem} > late_left) ? (cut_rem - late_left[9:0]) : 10'd0;

  // Page-end errors, raised one cycle after the beat
  logic       trunc_now;
  logic       slot_fail_now;
  logic [10:0] words_left;

  assign trunc_now     = consume & p_end & p_last & (p_beat != 9'd511) & ~discarding;
  assign slot_fail_now = slot_go & ~drop_page & (p_beat == 9'd511) & (slot_bad | slot_mismatch);
  assign words_left    = slot_beat ? 11'd0 : (11'd2036 - {p_beat, 2'b00});

  always_ff @(posedge gated_clk) begin
    if (rst || flush) begin
      late_valid <= 1'b0;
    end else if (trunc_now || slot_fail_now) begin
      late_valid <= 1'b1;
    end else if (late_go) begin
      late_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (trunc_now || slot_fail_now) begin
      late_kind <= trunc_now ? NK_TRUNCATED : NK_FRAMING;
      late_page <= p_page;
      late_left <= words_left;
    end
  end

  // ================================================================
  // Parse state
  // ================================================================

  always_ff @(posedge gated_clk) begin
    if (rst)
      pages_done <= 15'd0;
    else if (idle && victim_valid)
      pages_done <= 15'd0;
    else if (consume && p_end && !stale_beat)
      pages_done <= pages_done + 15'd1;
  end

  logic skip_answer;

  assign skip_answer = answer & ~vans_abort;

  always_ff @(posedge gated_clk) begin
    if (rst || flush) begin
      p_checked     <= 1'b0;
      p_mode        <= M_HEADER;
      p_ptr         <= 2'd0;
      rec_rem       <= 10'd0;
      rec_phantom   <= 1'b0;
      rec_cancel    <= 1'b0;
      p_fill        <= 1'b0;
      fill_tail     <= 10'd0;
      page_open     <= 1'b0;
      late_seen     <= 1'b0;
      drop_page     <= 1'b0;
      discard_page  <= 1'b0;
      have_page     <= 1'b0;
      last_page     <= '0;
      start_count   <= 6'd0;
      slot_bad      <= 1'b0;
      pend_err      <= 1'b0;
      pend_kind     <= 8'd0;
      pend_page     <= '0;
      pend_discard  <= 1'b0;
      half_taken    <= 2'b00;
    end else begin
      if (p_free)
        p_checked <= 1'b0;

      // Record segments
      if (segment_go) begin
        if (rec_ends) begin
          p_mode      <= M_HEADER;
          p_ptr       <= seg_end[1:0];
          rec_phantom <= 1'b0;
          rec_cancel  <= 1'b0;
        end else begin
          p_mode      <= M_RECORD;
          p_ptr       <= 2'd0;
          rec_rem     <= rem_here - {7'd0, avail};
          rec_cancel  <= cancel_now;
        end
        if (start_go)
          rec_phantom <= 1'b0;
        if (start_drop && !rec_ends)
          rec_phantom <= 1'b1;
        if (start_go && !start_count[5]) begin
          start_pos[start_count[4:0]] <= {p_beat, ptr};
        end
        if (start_go && (start_count != 6'd33))
          start_count <= start_count + 6'd1;
      end

      // End of a filler run: skip the tail of the cut record in the next page
      if (fill_go && rec_ends) begin
        p_fill <= 1'b0;
        p_ptr  <= 2'd0;
        if (fill_tail != 10'd0) begin
          p_mode      <= M_RECORD;
          rec_phantom <= 1'b1;
          rec_rem     <= fill_tail;
        end
      end

      // Padding ends the records of the page
      if (pad_go) begin
        p_mode <= M_PAD;
        p_ptr  <= 2'd0;
      end

      // Bad header word
      if (bad_go) begin
        pend_err     <= 1'b1;
        pend_kind    <= NK_FRAMING;
        pend_page    <= p_page;
        pend_discard <= 1'b1;
      end

      // Beat 0: order and continuation checks
      if (check_go) begin
        if (order_bad) begin
          pend_err     <= 1'b1;
          pend_kind    <= NK_ORDER;
          pend_page    <= p_page;
          pend_discard <= 1'b1;
          if (carry_real) begin
            p_fill     <= 1'b1;
            fill_tail  <= cut_rem;
            rec_cancel <= 1'b1;
          end
        end else if (carry_real && !page_follows) begin
          // A record that is not live may run into a page left out, and is
          // closed without a notice. The page is checked again after that.
          if (carry_live) begin
            pend_err     <= 1'b1;
            pend_kind    <= NK_FRAMING;
            pend_page    <= last_page;
            pend_discard <= 1'b0;
          end
          p_fill     <= 1'b1;
          fill_tail  <= 10'd0;
          rec_cancel <= 1'b1;
        end else begin
          p_checked                      <= 1'b1;
          have_page                      <= 1'b1;
          last_page                      <= p_page;
          page_open                      <= 1'b1;
          half_taken[p_page[PAGE_W-1]]   <= 1'b1;
          start_count                    <= 6'd0;
          late_seen                      <= 1'b0;
          // Without a record of its own carried in, the page's carried
          // words are skipped before its first header
          if (!carry_real && !((p_mode == M_RECORD) && rec_phantom && page_follows && !late_seen)) begin
            p_ptr       <= 2'd0;
            rec_cancel  <= 1'b0;
            if (p_carried != '0) begin
              p_mode      <= M_RECORD;
              rec_phantom <= 1'b1;
              rec_rem     <= p_carried;
            end else begin
              p_mode      <= M_HEADER;
              rec_phantom <= 1'b0;
            end
          end
        end
      end

      // A truncated page or a bad slot table leaves the next page's carried
      // words to its own field
      if (trunc_now || slot_fail_now)
        late_seen <= 1'b1;

      // Slot table beats
      if (slot_go)
        slot_bad <= (p_beat[0] & slot_bad) | slot_mismatch;

      // Page end
      if (consume && p_end) begin
        page_open <= 1'b0;
        drop_page    <= 1'b0;
        discard_page <= 1'b0;
        if ((p_mode == M_PAD) || pad_go) begin
          p_mode <= M_HEADER;
          p_ptr  <= 2'd0;
        end
      end

      // Truncated page or bad slot table
      if (late_go) begin
        pend_err     <= 1'b1;
        pend_kind    <= late_kind;
        pend_page    <= late_page;
        pend_discard <= 1'b0;
        if (carry_real) begin
          p_fill     <= 1'b1;
          fill_tail  <= cut_tail;
          rec_cancel <= 1'b1;
        end
      end

      // Last page ended inside a record
      if (end_carry_go) begin
        if (carry_live) begin
          pend_err     <= 1'b1;
          pend_kind    <= NK_FRAMING;
          pend_page    <= last_page;
          pend_discard <= 1'b0;
        end
        p_fill     <= 1'b1;
        fill_tail  <= 10'd0;
        rec_cancel <= 1'b1;
      end

      // Skip answer: a bad page is dropped whole, the rest of a good one is
      // parsed without relocation so that a record carried out of it is skipped
      if (skip_answer && (err_source == E_PARSE)) begin
        pend_err <= 1'b0;
        if (pend_discard && (pend_kind == NK_ORDER)) begin
          discard_page <= 1'b1;
        end else if (pend_discard && page_open) begin
          drop_page <= 1'b1;
        end
      end
      if (skip_answer && (err_source == E_AXI) && page_open)
        drop_page <= 1'b1;
    end
  end

  // ================================================================
  // Lookups at the header
  // ================================================================

  // The hazard match is a one-cycle loop in the table, so its key comes
  // straight from a register. The hit follows one cycle later and the
  // bitmap bit two cycles later.
  logic             look_valid;
  logic [KEY_W-1:0] look_key;
  logic [16:0]      look_granule;
  logic             hit_valid;
  logic             hit_seen;
  logic             live_stage;

  always_ff @(posedge gated_clk) begin
    if (rst || flush) begin
      look_valid <= 1'b0;
      hit_valid  <= 1'b0;
      live_stage <= 1'b0;
    end else begin
      look_valid <= start_go;
      hit_valid  <= look_valid;
      live_stage <= hit_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_go) begin
      look_key     <= key_word;
      look_granule <= {p_page[12:0], p_beat[8:5]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (hit_valid)
      hit_seen <= hz_match_hit;
  end

  // Liveness of the last record started, for a record that runs into a page
  // left out
  assign lookup_busy = look_valid | hit_valid | live_stage;

  always_ff @(posedge gated_clk) begin
    if (live_stage)
      carry_live <= bm_lookup_bit & ~hit_seen;
  end

  assign hz_match_valid    = look_valid;
  assign hz_match_key      = look_key;
  assign bm_lookup_valid   = look_valid;
  assign bm_lookup_granule = look_granule;

  // ================================================================
  // Liveness stage
  // ================================================================

  logic [255:0]      q_data;
  logic [1:0]        q_ptr;
  logic [2:0]        q_end;
  logic              q_first;
  logic              q_last;
  logic              q_trailer;
  logic              q_beat_valid;
  logic              q_desc_valid;
  logic [LEN_W-1:0]  q_len;
  logic [HINT_W-1:0] q_hint;
  logic              q_cancel;
  logic [PAGE_W-1:0] q_page;
  logic [4:0]        q_slot;
  logic [1:0]        q_tail_word;
  logic [2:0]        q_tail_bytes;
  logic [KEY_W-1:0]  q_key_hold;
  logic [LOC_W-1:0]  q_old_hold;

  // Queue pushes get registers of their own, apart from q_valid, because
  // each drives the enables of a wide queue
  always_ff @(posedge gated_clk) begin
    if (rst || flush) begin
      q_valid      <= 1'b0;
      q_beat_valid <= 1'b0;
      q_desc_valid <= 1'b0;
    end else begin
      q_valid      <= to_q;
      q_beat_valid <= to_q & (data_end > {1'b0, ptr});
      q_desc_valid <= to_q & at_header;
    end
  end

  // The beat is read only in the cycle after to_q, so it may follow the
  // parse stage in every cycle. That keeps to_q off 256 enables. A filler
  // run sends zeros, so that the cancelled copy is zero past its length.
  always_ff @(posedge gated_clk) begin
    if (p_valid || p_fill)
      q_data <= p_fill ? '0 : p_data;
  end

  always_ff @(posedge gated_clk) begin
    if (to_q) begin
      q_ptr        <= ptr;
      q_end        <= data_end;
      q_first      <= start_go;
      q_last       <= has_last_data;
      q_trailer    <= rec_ends;
      q_len        <= len_raw;
      q_hint       <= len_word[17:16];
      q_cancel     <= cancel_now;
      q_page       <= p_page;
      q_slot       <= start_count[4:0];
      q_tail_word  <= ptr + rem_here[1:0] + 2'd2;
      q_tail_bytes <= at_header ? len_raw[2:0] : rec_len_low;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_go)
      rec_len_low <= len_raw[2:0];
  end

  // Bytes past the length in the last value word go to the heads as zeros,
  // so that every copy is zero there even when its victim page is not
  logic [255:0] q_tail_mask;

  always_comb begin
    for (int index = 0; index < 32; index++)
      q_tail_mask[8*index +: 8] = (q_last && (q_tail_word == 2'(index / 8)) && (q_tail_bytes != 3'd0)
                                   && (3'(index % 8) >= q_tail_bytes)) ? 8'h00 : 8'hFF;
  end

  logic [KEY_W-1:0] q_key;
  logic [LOC_W-1:0] q_old;
  logic             beat_push;
  logic             desc_push;

  // Every record goes into the queues, and its liveness joins it at the output
  assign q_key     = q_data[64*q_ptr +: 64];
  assign q_old     = q_first ? {victim_segment, q_page, q_slot} : q_old_hold;
  assign beat_push = q_beat_valid;
  assign desc_push = q_desc_valid;

  always_ff @(posedge gated_clk) begin
    if (q_valid && q_first) begin
      q_key_hold <= q_key;
      q_old_hold <= q_old;
    end
  end

  // ================================================================
  // CRC check
  // ================================================================

  logic              verdict_valid;
  logic              verdict_ok;
  logic              verdict_error;
  logic [PAGE_W-1:0] verdict_page;
  logic              crc_busy;

  relocator_crc u_crc (
    .clk           (gated_clk),
    .rst           (rst),
    .flush         (flush),
    .job_valid     (q_valid),
    .job_load      (q_valid),
    .job_beat      (q_data),
    .job_start     (q_ptr),
    .job_end       (q_end),
    .job_first     (q_first),
    .job_trailer   (q_trailer),
    .job_cancel    (q_cancel),
    .job_page      (q_old[18:5]),
    .verdict_valid (verdict_valid),
    .verdict_ok    (verdict_ok),
    .verdict_error (verdict_error),
    .verdict_page  (verdict_page),
    .busy          (crc_busy)
  );

  // ================================================================
  // Beat, descriptor and verdict queues
  // ================================================================

  localparam int BEAT_ENTRY = 256 + 4;
  localparam int DESC_ENTRY = KEY_W + LEN_W + HINT_W + LOC_W;
  localparam int VERD_ENTRY = 2 + PAGE_W;

  logic                  beat_valid;
  logic [BEAT_ENTRY-1:0] beat_head;
  logic                  desc_valid;
  logic [DESC_ENTRY-1:0] desc_head;
  logic [2:0]            desc_count;
  logic                  verd_valid;
  logic [VERD_ENTRY-1:0] verd_head;
  logic [2:0]            verd_count;
  logic                  live_valid;
  logic                  live_head;
  logic [2:0]            live_count;
  logic                  head_first;
  logic                  head_last;

  assign head_first = beat_head[257];
  assign head_last  = beat_head[256];

  relocator_fifo #(
    .WIDTH (BEAT_ENTRY),
    .DEPTH (BEAT_DEPTH)
  ) u_beat_queue (
    .clk        (gated_clk),
    .rst        (rst),
    .flush      (flush),
    .stage      (beat_push),
    .push       (beat_push),
    .push_data  ({q_ptr, q_first, q_last, q_data & q_tail_mask}),
    .pop        (out_pop),
    .head_valid (beat_valid),
    .head_data  (beat_head),
    .count      (beat_count)
  );

  relocator_fifo #(
    .WIDTH (DESC_ENTRY),
    .DEPTH (RECORD_LIMIT)
  ) u_desc_queue (
    .clk        (gated_clk),
    .rst        (rst),
    .flush      (flush),
    .stage      (desc_push),
    .push       (desc_push),
    .push_data  ({q_first ? q_key : q_key_hold, q_len, q_hint, q_old}),
    .pop        (out_pop & head_first),
    .head_valid (desc_valid),
    .head_data  (desc_head),
    .count      (desc_count)
  );

  relocator_fifo #(
    .WIDTH (VERD_ENTRY),
    .DEPTH (RECORD_LIMIT)
  ) u_verdict_queue (
    .clk        (gated_clk),
    .rst        (rst),
    .flush      (flush),
    .stage      (verdict_valid),
    .push       (verdict_valid),
    .push_data  ({verdict_ok, verdict_error, verdict_page}),
    .pop        (out_pop & head_last),
    .head_valid (verd_valid),
    .head_data  (verd_head),
    .count      (verd_count)
  );

  relocator_fifo #(
    .WIDTH (1),
    .DEPTH (RECORD_LIMIT)
  ) u_live_queue (
    .clk        (gated_clk),
    .rst        (rst),
    .flush      (flush),
    .stage      (live_stage),
    .push       (live_stage),
    .push_data  (bm_lookup_bit & ~hit_seen),
    .pop        (out_pop & head_first),
    .head_valid (live_valid),
    .head_data  (live_head),
    .count      (live_count)
  );

  // Records between the header and their last beat to a head
  always_ff @(posedge gated_clk) begin
    if (rst || flush)
      rec_inflight <= 3'd0;
    else
      rec_inflight <= rec_inflight + {2'd0, start_go} - {2'd0, out_pop & head_last};
  end

  // ================================================================
  // Stream to the heads
  // ================================================================

  logic [255:0]      out_data;
  logic              out_first;
  logic              out_last;
  logic [1:0]        out_src;
  logic              out_ok;
  logic [2:0]        out_head;
  logic [LEN_W-1:0]  out_len;
  logic [KEY_W-1:0]  out_key;
  logic [LOC_W-1:0]  out_old;
  logic [HINT_W-1:0] desc_hint;

  assign desc_hint = desc_head[LOC_W +: HINT_W];
  logic head_ready;

  always_comb begin
    head_ready = 1'b0;
    for (int head = 0; head < NUM_HEADS; head++) begin
      if (out_head == 3'(head))
        head_ready = rloc_ready[head];
    end
  end

  // Beats of a dead record leave the queue without reaching the output
  logic rec_live;
  logic beat_live;

  assign beat_live = head_first ? live_head : rec_live;
  assign out_xfer  = out_valid & head_ready;
  assign out_pop   = beat_valid & (~out_valid | out_xfer | ~beat_live) & ~out_hold
                   & (~head_first | (desc_valid & live_valid)) & (~head_last | verd_valid);
  assign out_fill  = out_pop & beat_live;

  always_ff @(posedge gated_clk) begin
    if (rst || flush) begin
      out_valid <= 1'b0;
    end else if (out_fill) begin
      out_valid <= 1'b1;
    end else if (out_xfer) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst || flush)
      rec_live <= 1'b0;
    else if (out_pop && head_first)
      rec_live <= live_head;
  end

  always_ff @(posedge gated_clk) begin
    if (out_fill) begin
      out_data  <= beat_head[255:0];
      out_first <= head_first;
      out_last  <= head_last;
      out_src   <= beat_head[259:258];
      out_ok    <= head_last & verd_head[VERD_ENTRY-1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_fill && head_first) begin
      out_key  <= desc_head[DESC_ENTRY-1 -: KEY_W];
      out_len  <= desc_head[LOC_W + HINT_W +: LEN_W];
      out_old  <= desc_head[LOC_W-1:0];
      out_head <= 3'(32'(desc_hint) % NUM_HEADS);
    end
  end

  assign rloc_valid    = out_valid;
  assign rloc_head     = out_head;
  assign rloc_data     = out_data;
  assign rloc_first    = out_first;
  assign rloc_last     = out_last;
  assign rloc_len      = out_len;
  assign rloc_src_word = out_src;
  assign rloc_key      = out_key;
  assign rloc_old      = out_old;
  assign rloc_crc_ok   = out_ok;

  // ================================================================
  // Errors
  // ================================================================

  assign pipe_empty = ~q_valid & ~crc_busy & (beat_count == 3'd0) & (desc_count == 3'd0)
                    & (verd_count == 3'd0) & (live_count == 3'd0) & ~look_valid & ~hit_valid
                    & ~live_stage & ~out_valid & ~p_fill;
  assign answer     = vans_valid & err_wait;
  assign vic_stop   = err_wait | out_hold | late_valid | (pend_err & ~carry_real);

  // A failed live record stops the output and the parser after its last
  // beat, before its notice
  logic crc_failed;

  assign crc_failed = out_fill & head_last & verd_head[VERD_ENTRY-2];

  always_ff @(posedge gated_clk) begin
    if (rst || flush) begin
      crc_request <= 1'b0;
      out_hold    <= 1'b0;
    end else begin
      if (crc_failed) begin
        out_hold    <= 1'b1;
        crc_request <= 1'b1;
      end
      if (load_crc_notice)
        crc_request <= 1'b0;
      if (skip_answer && (err_source == E_CRC))
        out_hold <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (crc_failed)
      crc_page <= verd_head[PAGE_W-1:0];
  end

  // ================================================================
  // Notices and victim messages
  // ================================================================

  logic load_announce;
  logic load_done_msg;

  assign notice_free       = ~notice_valid | rnot_ready;
  assign load_announce     = notice_free & (ctl_state == C_ANNOUNCE);
  assign load_done_msg     = notice_free & (ctl_state == C_DONE);
  assign load_axi_notice   = notice_free & (ctl_state == C_AXI_ERROR) & ~err_wait & ~abort_pending;
  assign load_crc_notice   = notice_free & crc_request & ~err_wait & ~abort_pending;
  assign load_parse_notice = notice_free & pend_err & ~carry_real & pipe_empty & ~crc_request
                           & ~out_hold & ~err_wait & ~abort_pending & (ctl_state == C_RUN);

  function automatic logic [127:0] notice_word(input logic [7:0] kind,
                                               input logic [SEG_W-1:0] segment,
                                               input logic [PAGE_W-1:0] page);
    logic [127:0] word;
    word         = '0;
    word[7:0]    = kind;
    word[28:16]  = segment;
    word[45:32]  = page;
    return word;
  endfunction

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      notice_valid <= 1'b0;
    end else if (load_announce || load_done_msg || load_axi_notice || load_crc_notice
                 || load_parse_notice) begin
      notice_valid <= 1'b1;
    end else if (rnot_ready) begin
      notice_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_announce) begin
      notice_type        <= MSG_VICTIM;
      notice_data        <= '0;
      notice_data[12:0]  <= victim_segment;
      notice_data[30:16] <= victim_points;
    end else if (load_done_msg) begin
      notice_type        <= MSG_VICTIM_DONE;
      notice_data        <= '0;
      notice_data[12:0]  <= victim_segment;
      notice_data[46:32] <= pages_done;
    end else if (load_axi_notice) begin
      notice_type <= MSG_NOTICE;
      notice_data <= notice_word(NK_AXI, victim_segment, last_page);
    end else if (load_crc_notice) begin
      notice_type <= MSG_NOTICE;
      notice_data <= notice_word(NK_CRC, victim_segment, crc_page);
    end else if (load_parse_notice) begin
      notice_type <= MSG_NOTICE;
      notice_data <= notice_word(pend_kind, victim_segment, pend_page);
    end
  end

  assign rnot_valid = notice_valid;
  assign rnot_type  = notice_type;
  assign rnot_data  = notice_data;

  always_ff @(posedge gated_clk) begin
    if (rst || flush) begin
      err_wait      <= 1'b0;
      err_source    <= E_CRC;
      abort_pending <= 1'b0;
    end else begin
      if (load_crc_notice) begin
        err_wait   <= 1'b1;
        err_source <= E_CRC;
      end else if (load_parse_notice) begin
        err_wait   <= 1'b1;
        err_source <= E_PARSE;
      end else if (load_axi_notice) begin
        err_wait   <= 1'b1;
        err_source <= E_AXI;
      end
      if (answer) begin
        err_wait <= 1'b0;
        if (vans_abort)
          abort_pending <= 1'b1;
      end
    end
  end

  // ================================================================
  // Victim sequencer
  // ================================================================

  logic       sequencer_ready;
  logic       switch_request;
  logic       abort_finish;
  logic       need_finish0;
  logic       need_finish1;
  logic       start_op;
  logic       start_write;
  logic       start_half;

  assign active = (ctl_state == C_RUN);
  assign idle   = (ctl_state == C_IDLE);

  assign sequencer_ready = active & pipe_empty & ~err_wait & ~pend_err & ~crc_request & ~out_hold
                         & ~late_valid & ~abort_pending;
  assign switch_request  = page_window_request;
  assign need_finish0    = half_taken[0] & ~half_finished[0];
  assign need_finish1    = half_taken[1] & ~half_finished[1];
  assign abort_finish    = abort_pending & ~out_valid & ~idle;

  // Finish half 0 before the first record of half 1 is judged
  always_comb begin
    start_op    = 1'b0;
    start_write = 1'b0;
    start_half  = 1'b0;
    if (sequencer_ready) begin
      if (switch_request) begin
        start_op = 1'b1;
        if (p_page[PAGE_W-1] && need_finish0) begin
          start_write = 1'b1;
          start_half  = 1'b0;
        end else begin
          start_write = 1'b0;
          start_half  = p_page[PAGE_W-1];
        end
      end else if (end_reached && !carry_real && (need_finish0 || need_finish1)) begin
        start_op    = 1'b1;
        start_write = 1'b1;
        start_half  = ~need_finish0;
      end
    end
  end

  assign flush = done_pulse | abort_pulse;

  // Window bases of both halves, in two steps of 14 and 12 bits. They settle
  // two cycles after the victim is taken, before the first exchange can start.
  logic [25:0] map_field;
  logic [13:0] base_low [2];
  logic        base_carry [2];
  logic [25:0] window_base [2];

  always_ff @(posedge gated_clk) begin
    if (!idle)
      map_field <= map_base[39:14];
  end

  for (genvar half = 0; half < 2; half++) begin : g_base
    logic [14:0] low_sum;
    assign low_sum = {1'b0, map_field[13:0]} + {1'b0, victim_segment, (half == 1) ? 1'b1 : 1'b0};

    always_ff @(posedge gated_clk) begin
      if (!idle) begin
        base_carry[half]  <= low_sum[14];
        base_low[half]    <= low_sum[13:0];
        window_base[half] <= {map_field[25:14] + {11'd0, base_carry[half]}, base_low[half]};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_op) begin
      op_write       <= start_write;
      op_half        <= start_half;
      window_address <= window_base[start_half];
    end
  end

  // Puts whose keys were in the hazard table at the end of a half
  logic [HAZARD_ENTRIES-1:0] released;
  logic [HAZARD_ENTRIES-1:0] hazard_wait;

  always_comb begin
    released = '0;
    if (hz_rel_valid)
      released[hz_rel_tag] = 1'b1;
  end

  always_ff @(posedge gated_clk) begin
    if (start_op && start_write)
      hazard_wait <= hz_valid_mask & ~released;
    else if (ctl_state == C_HAZARD)
      hazard_wait <= hazard_wait & ~released;
  end

  // Victim errors since reset
  always_ff @(posedge gated_clk) begin
    if (rst)
      stat_victim_errors <= 16'd0;
    else if ((load_crc_notice || load_parse_notice || load_axi_notice)
             && (stat_victim_errors != 16'hFFFF))
      stat_victim_errors <= stat_victim_errors + 16'd1;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ctl_state      <= C_IDLE;
      victim_segment <= '0;
      victim_points  <= '0;
      vend_seen      <= 1'b0;
      vend_count     <= 15'd0;
      window_valid   <= 1'b0;
      window_half    <= 1'b0;
      half_finished  <= 2'b00;
      op_error       <= 1'b0;
      done_pulse     <= 1'b0;
      abort_pulse    <= 1'b0;
    end else begin
      done_pulse  <= 1'b0;
      abort_pulse <= 1'b0;

      if (vend_valid && !idle && (vend_seg == victim_segment)) begin
        vend_seen  <= 1'b1;
        vend_count <= vend_pages;
      end

      if (abort_finish) begin
        ctl_state   <= C_IDLE;
        abort_pulse <= 1'b1;
      end else begin
        case (ctl_state)
          C_IDLE: begin
            if (victim_valid) begin
              ctl_state      <= C_ANNOUNCE;
              victim_segment <= victim_seg;
              victim_points  <= victim_score;
              vend_seen      <= 1'b0;
              window_valid   <= 1'b0;
              half_finished  <= 2'b00;
            end
          end
          C_ANNOUNCE: begin
            if (load_announce)
              ctl_state <= C_RUN;
          end
          C_RUN: begin
            if (start_op)
              ctl_state <= start_write ? C_HAZARD : C_WINDOW_ON;
            else if (sequencer_ready && end_reached && !carry_real)
              ctl_state <= C_DONE;
          end
          C_HAZARD: begin
            if (hazard_wait == '0)
              ctl_state <= C_FRAME_ON;
          end
          C_FRAME_ON: begin
            if (frame_drain_done)
              ctl_state <= C_FRAME_OFF;
          end
          C_FRAME_OFF: begin
            if (!frame_drain_done)
              ctl_state <= C_INDEX_ON;
          end
          C_INDEX_ON: begin
            if (idx_drain_done)
              ctl_state <= C_INDEX_OFF;
          end
          C_INDEX_OFF: begin
            if (!idx_drain_done)
              ctl_state <= C_WINDOW_ON;
          end
          C_WINDOW_ON: begin
            if (win_restart) begin
              ctl_state <= C_RETRY;
            end else if (win_done || win_error) begin
              ctl_state <= C_WINDOW_OFF;
              op_error  <= win_error;
            end
          end
          C_RETRY: begin
            ctl_state <= C_WINDOW_ON;
          end
          C_WINDOW_OFF: begin
            if (!win_done && !win_error) begin
              if (op_error) begin
                ctl_state <= C_AXI_ERROR;
              end else begin
                ctl_state <= C_RUN;
                if (op_write) begin
                  half_finished[op_half] <= 1'b1;
                end else begin
                  window_valid <= 1'b1;
                  window_half  <= op_half;
                end
              end
            end
          end
          // A failed load leaves the window invalid, so the next record
          // loads it again
          C_AXI_ERROR: begin
            if (skip_answer) begin
              ctl_state <= C_RUN;
              op_error  <= 1'b0;
              if (op_write)
                half_finished[op_half] <= 1'b1;
            end
          end
          C_DONE: begin
            if (load_done_msg) begin
              ctl_state  <= C_IDLE;
              done_pulse <= 1'b1;
            end
          end
          default: begin
            ctl_state <= C_IDLE;
          end
        endcase
      end
    end
  end

  assign victim_ready    = idle;
  assign victim_done     = done_pulse;
  assign victim_abort    = abort_pulse;
  assign win_req         = (ctl_state == C_WINDOW_ON);
  assign win_write       = op_write;
  assign win_addr        = {window_address, 14'd0};
  assign frame_drain_req = (ctl_state == C_FRAME_ON);
  assign idx_drain_req   = (ctl_state == C_INDEX_ON);

  assign stat_victim_busy  = ~idle;
  assign stat_victim_seg   = victim_segment;
  assign stat_victim_pages = pages_done;

endmodule
