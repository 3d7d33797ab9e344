// ----------------------------------------------------------------
// log_head.sv  Log head: record placement into page frames
// ----------------------------------------------------------------

module log_head
  import otaru_pkg::*;
#(
  parameter int HEAD      = 0,
  parameter int NUM_HEADS = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // Host records
  input  logic               host_valid,
  input  logic [2:0]         host_head,
  output logic               host_ready,
  input  logic [BEAT_W-1:0]  host_data,
  input  logic               host_first,
  input  logic               host_last,
  input  logic [LEN_W-1:0]   host_len,
  input  logic [KEY_W-1:0]   host_key,
  input  logic [TAG_W-1:0]   host_tag,

  // Relocated records
  input  logic               rloc_valid,
  input  logic [2:0]         rloc_head,
  output logic               rloc_ready,
  input  logic [BEAT_W-1:0]  rloc_data,
  input  logic               rloc_first,
  input  logic               rloc_last,
  input  logic [LEN_W-1:0]   rloc_len,
  input  logic [1:0]         rloc_src_word,
  input  logic [KEY_W-1:0]   rloc_key,
  input  logic [LOC_W-1:0]   rloc_old,
  input  logic               rloc_crc_ok,

  // Index updates
  output logic               hupd_valid,
  output logic [KEY_W-1:0]   hupd_key,
  output logic [LOC_W-1:0]   hupd_loc,
  output logic [TAG_W-1:0]   hupd_tag,
  output logic               rupd_valid,
  output logic [KEY_W-1:0]   rupd_key,
  output logic [LOC_W-1:0]   rupd_loc,
  output logic [LOC_W-1:0]   rupd_old,
  input  logic               upd_room,

  // Updates held for a segment
  output logic               upd_held,
  output logic               upd_held_host,
  output logic               upd_rloc_due,
  input  logic [NUM_HEADS-1:0] held_heads,
  input  logic [NUM_HEADS-1:0] held_host_heads,
  input  logic               rloc_due_any,

  // Frame pool
  output logic               frm_req,
  input  logic               frm_gnt,
  output logic               frm_req_high,
  output logic               frm_wr_en,
  output logic [8:0]         frm_wr_beat,
  output logic [2:0]         frm_wr_sel,
  output logic [BEAT_W-1:0]  frm_wr_data,
  input  logic               frm_wr_ok_low,
  input  logic               frm_wr_ok_high,
  output logic               frm_seal,
  output logic [PUSER_W-1:0] frm_seal_paddr,
  output logic               frm_nonempty,

  // Segment grants
  output logic               seg_req,
  input  logic               seg_gnt,
  input  logic [SEG_W-1:0]   seg_gnt_seg,

  // Segment table operations
  output logic               st_valid,
  input  logic               st_ready,
  output logic [2:0]         st_kind,
  output logic [SEG_W-1:0]   st_seg,
  output logic [UNITS_W-1:0] st_units,
  output logic [TIME_W-1:0]  st_time,

  // Control
  input  logic               flush_req,
  input  logic               drain_req,
  input  logic [19:0]        idle_seal_cycles,
  input  logic [TIME_W-1:0]  now
);

  localparam int FIRST_LIMIT = (DATA_WORDS * (HEAD + 1)) / NUM_HEADS;

  // A host record that spans seals its first page as soon as the page
  // is full, so the page goes out before the next frame is granted
  localparam logic [1:0] CROSS_NONE  = 2'd0;
  localparam logic [1:0] CROSS_LOW   = 2'd1;
  localparam logic [1:0] CROSS_HIGH  = 2'd2;
  localparam logic [1:0] CROSS_FRAME = 2'd3;

  typedef enum logic [2:0] {
    S_BOUND,
    S_RECORD,
    S_TAIL,
    S_PAD,
    S_TABLE_LOW,
    S_TABLE_HIGH
  } state_t;

  // ================================================================
  // Root clock gate
  // ================================================================

  logic gclk;
  logic gate_enable;
  logic head_busy;
  logic head_wake;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  assign gate_enable = rst | head_busy | head_wake;

  // ================================================================
  // Declarations
  // ================================================================

  state_t state;
  logic   seal_old;
  logic   commit;

  // Candidate record, held until its last beat is taken
  logic               cand_valid;
  logic               cand_rloc;
  logic [9:0]         cand_words;
  logic [6:0]         cand_units;
  logic [1:0]         cand_src;
  logic [KEY_W-1:0]   cand_key;
  logic [TAG_W-1:0]   cand_tag;
  logic [LOC_W-1:0]   cand_old;
  logic               prefer_rloc;

  // Segment and page position
  logic               seg_valid;
  logic [SEG_W-1:0]   seg;
  logic [PAGE_W-1:0]  page;
  logic [10:0]        next_pos;
  logic [5:0]         slot;
  logic               first_page;
  logic               frame_held;
  logic               old_held;
  logic               frm_req_q;

  // Record in progress
  logic               rec_hold_old;
  logic [1:0]         cross_phase;
  logic [1:0]         rec_rotate;
  logic [1:0]         rec_src;
  logic [1:0]         rec_last_word;
  logic [LOC_W-1:0]   rec_loc;
  logic               rec_dead;
  logic               beat_first;

  // Record placed before its segment was granted, and held updates
  logic                 unplaced;
  logic                 hold_now;
  logic                 held;
  logic [NUM_HEADS-1:0] held_before;
  logic                 held_first;
  logic                 held_send;

  // Input stage
  logic               s1_valid;
  logic [BEAT_W-1:0]  s1_data;
  logic               s1_first;
  logic               s1_last;
  logic               s1_last_moved;
  logic               crc_final;

  // Frame writes
  logic [8:0]         wr_beat;
  logic               frm_wr_en_q;
  logic [8:0]         frm_wr_beat_q;
  logic [2:0]         frm_wr_sel_q;
  logic [BEAT_W-1:0]  frm_wr_data_q;
  logic               frm_seal_q;
  logic [PUSER_W-1:0] frm_seal_paddr_q;
  logic               hupd_valid_q;
  logic               rupd_valid_q;

  // Slot table
  logic [10:0]        slot_offset [SLOTS_PER_PAGE];
  logic               slot_dead   [SLOTS_PER_PAGE];

  // Seal requests
  logic               flush_pending;
  logic               drain_pending;
  logic               drain_q;
  logic [19:0]        idle_count;

  // Segment table queue
  logic [1:0]         st_count;
  logic               st_rd_ptr;
  logic               st_wr_ptr;
  logic [2:0]         st_kind_mem  [2];
  logic [SEG_W-1:0]   st_seg_mem   [2];
  logic [15:0]        st_value_mem [2];

  // ================================================================
  // Candidate selection
  // ================================================================

  logic host_offer;
  logic rloc_offer;
  logic choose_rloc;
  logic capture;

  assign host_offer  = host_valid & (host_head == 3'(HEAD)) & host_first;
  assign rloc_offer  = rloc_valid & (rloc_head == 3'(HEAD)) & rloc_first;
  assign choose_rloc = rloc_offer & (~host_offer | prefer_rloc);

  // Plan the next record while the previous one finishes its trailer
  assign capture = ~cand_valid & (state != S_RECORD) & ~hupd_valid_q & ~rupd_valid_q & ~held
                 & (host_offer | rloc_offer);

  always_ff @(posedge gclk) begin
    if (rst) begin
      cand_valid  <= 1'b0;
      prefer_rloc <= 1'b0;
    end else if (capture) begin
      cand_valid  <= 1'b1;
      prefer_rloc <= ~choose_rloc;
    end else if (commit) begin
      cand_valid  <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (capture) begin
      cand_rloc  <= choose_rloc;
      cand_words <= record_words(choose_rloc ? rloc_len : host_len);
      cand_units <= record_units(choose_rloc ? rloc_len : host_len);
      cand_src   <= choose_rloc ? rloc_src_word : 2'd2;
      cand_key   <= choose_rloc ? rloc_key : host_key;
      cand_tag   <= host_tag;
      cand_old   <= rloc_old;
    end
  end

  // ================================================================
  // Placement
  // ================================================================

  logic [11:0] end_pos;
  logic        span;
  logic        page_open;
  logic        last_page;
  logic        slot_full;
  logic        idle_expired;
  logic        seal_due;
  logic        seg_end;
  logic        placeable;
  logic        frame_want;
  logic        cross_want;
  logic        at_cross;

  assign end_pos   = {1'b0, next_pos} + {2'b0, cand_words};
  assign span      = end_pos > 12'(DATA_WORDS);
  assign page_open = frame_held & (next_pos != '0);
  assign last_page = page == '1;

  // Location 0xFFFFFFFF is never placed
  assign slot_full = (slot == 6'd32) | ((slot == 6'd31) & last_page & (seg == '1));

  assign idle_expired = (idle_seal_cycles != '0) & (idle_count >= idle_seal_cycles);

  // A record starts only where both header words fit, so word 2039 is padding.
  // No page is sealed while its record waits for a segment or its update.
  assign seal_due = page_open & seg_valid & ~held
                  & ((next_pos >= 11'(DATA_WORDS - 1))
                   | slot_full
                   | (first_page & (next_pos >= 11'(FIRST_LIMIT)))
                   | flush_pending
                   | drain_pending
                   | idle_expired);

  // A record never crosses the end of a segment
  assign seg_end = cand_valid & last_page & page_open & span;

  // Without a segment only the first record of a page is placed, which never
  // spans, and its location is completed when the segment is granted
  assign placeable  = seg_valid | (next_pos == '0);
  assign commit     = (state == S_BOUND) & ~seal_due & ~seg_end & cand_valid & placeable & frame_held;
  assign frame_want = (state == S_BOUND) & ~seal_due & cand_valid & placeable & ~frame_held;
  assign at_cross   = ((state == S_RECORD) | (state == S_TAIL)) & (wr_beat == 9'd510);
  assign cross_want = at_cross & (rec_hold_old | (cross_phase == CROSS_FRAME));

  assign frm_req      = frm_req_q;
  // A host record that spans has sealed its first page and waits for the
  // next, which will hold the record's end
  assign frm_nonempty = page_open | (cross_phase == CROSS_FRAME);

  // The pool lends the high half of a page on its own. It is asked for
  // eight beats ahead of beat 256, and at once for the padding and slot
  // table of a page that ends in its low half.
  assign frm_req_high = frame_held & ~frm_wr_ok_high
                      & ((wr_beat >= 9'd248)
                       | (~seal_old & ((state == S_PAD) | (state == S_TABLE_LOW) | (state == S_TABLE_HIGH))));

  // ================================================================
  // Beat intake
  // ================================================================

  logic              stream_valid;
  logic              stream_last;
  logic [BEAT_W-1:0] stream_data;
  logic              room;
  logic              st_room;
  logic              last_room;
  logic              s1_free;
  logic              s1_step;
  logic              take;
  logic              dead_now;

  assign stream_valid = cand_rloc ? (rloc_valid & (rloc_head == 3'(HEAD)))
                                  : (host_valid & (host_head == 3'(HEAD)));
  assign stream_last  = cand_rloc ? rloc_last : host_last;
  assign stream_data  = cand_rloc ? rloc_data : host_data;

  assign st_room = st_count != 2'd2;
  assign room    = upd_room & st_room;
  assign s1_free = ~s1_valid | s1_step;

  // A relocated record's last beat waits while a held relocation update is
  // due, because the two would meet on the shared update bus
  assign last_room = unplaced | (room & (~cand_rloc | ~rloc_due_any));

  assign host_ready = (state == S_RECORD) & ~cand_rloc & s1_free & (~host_last | last_room);
  assign rloc_ready = (state == S_RECORD) &  cand_rloc & s1_free & (~rloc_last | last_room);

  assign take     = (state == S_RECORD) & stream_valid & s1_free & (~stream_last | last_room);
  assign dead_now = cand_rloc & ~rloc_crc_ok;

  always_ff @(posedge gclk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= take | (s1_valid & ~s1_step);
  end

  always_ff @(posedge gclk) begin
    if (take) begin
      s1_data  <= stream_data;
      s1_first <= beat_first;
      s1_last  <= stream_last;
    end
  end

  // ================================================================
  // Aligner and CRC
  // ================================================================

  logic [2:0]        s1_words;
  logic [1:0]        first_word;
  logic [1:0]        last_word;
  logic              trailer_mode;
  logic              trailer_step;
  logic              pad_step;
  logic              align_step;
  logic              emit;
  logic              half_ok;
  logic [1:0]        fill;
  logic [BEAT_W-1:0] merged;
  logic [BEAT_W-1:0] padded;
  logic [31:0]       crc;

  assign first_word = s1_first ? rec_src : 2'd0;
  assign last_word  = s1_last ? rec_last_word : 2'd3;
  assign s1_words   = ({1'b0, last_word} + 3'd1) - {1'b0, first_word};

  assign half_ok      = wr_beat[8] ? frm_wr_ok_high : frm_wr_ok_low;
  assign trailer_mode = (state == S_TAIL) & crc_final;
  assign s1_step      = s1_valid & (wr_beat != 9'd510) & (~emit | half_ok);
  assign trailer_step = trailer_mode & (wr_beat != 9'd510) & (~emit | half_ok);
  assign align_step   = s1_step | trailer_step;
  assign pad_step     = (state == S_PAD) & ((fill == 2'd0) | half_ok);

  log_head_aligner u_aligner (
    .clk          (gclk),
    .rst          (rst),
    .step         (align_step),
    .pad          (pad_step),
    .words        (trailer_mode ? 3'd1 : s1_words),
    .rotate       (rec_rotate),
    .trailer_mode (trailer_mode),
    .trailer      ({31'd0, rec_dead, crc}),
    .beat_data    (s1_data),
    .emit         (emit),
    .fill         (fill),
    .merged       (merged),
    .padded       (padded)
  );

  log_head_crc u_crc (
    .clk        (gclk),
    .rst        (rst),
    .start      (commit),
    .beat_valid (s1_step),
    .beat_data  (s1_data),
    .first_word (first_word),
    .last_word  (last_word),
    .crc        (crc)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      s1_last_moved <= 1'b0;
      crc_final     <= 1'b0;
    end else begin
      s1_last_moved <= s1_step & s1_last;
      crc_final     <= (crc_final & ~trailer_step) | s1_last_moved;
    end
  end

  // ================================================================
  // Slot table
  // ================================================================

  logic [BEAT_W-1:0] table_low;
  logic [BEAT_W-1:0] table_high;

  always_ff @(posedge gclk) begin
    for (int entry = 0; entry < SLOTS_PER_PAGE; entry++) begin
      if (commit && slot[4:0] == 5'(entry)) begin
        slot_offset[entry] <= next_pos;
        slot_dead[entry]   <= 1'b0;
      end
      if (take && stream_last && dead_now && rec_loc[4:0] == 5'(entry))
        slot_dead[entry] <= 1'b1;
    end
  end

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      table_low[16*entry +: 16]  = (6'(entry) < slot)
                                 ? {1'b1, slot_dead[entry], 3'b000, slot_offset[entry]} : 16'd0;
      table_high[16*entry +: 16] = (6'(entry + 16) < slot)
                                 ? {1'b1, slot_dead[entry+16], 3'b000, slot_offset[entry+16]} : 16'd0;
    end
  end

  // ================================================================
  // Frame writes
  // ================================================================

  logic table_low_step;
  logic table_high_step;
  logic write_now;

  assign table_low_step  = ((state == S_TABLE_LOW) | (cross_phase == CROSS_LOW))
                         & (seal_old | frm_wr_ok_high);
  assign table_high_step = ((state == S_TABLE_HIGH) | (cross_phase == CROSS_HIGH))
                         & (seal_old | frm_wr_ok_high)
                         & (seal_old | ~last_page | st_room);

  assign write_now = (align_step & emit) | (pad_step & (fill != 2'd0))
                   | table_low_step | table_high_step;

  // The pool steers each write by the half it goes to: the current page's
  // low or high half, or the older page's slot table
  logic       table_step;
  logic [2:0] write_sel;

  assign table_step = table_low_step | table_high_step;
  assign write_sel  = ~write_now             ? 3'b000
                    : (seal_old & table_step) ? 3'b100
                    : (table_step | wr_beat[8]) ? 3'b010
                    :                            3'b001;

  always_ff @(posedge gclk) begin
    if (rst) begin
      frm_wr_en_q  <= 1'b0;
      frm_wr_sel_q <= '0;
      frm_seal_q   <= 1'b0;
    end else begin
      frm_wr_en_q  <= write_now;
      frm_wr_sel_q <= write_sel;
      frm_seal_q  <= table_high_step;
    end
  end

  always_ff @(posedge gclk) begin
    if (write_now) begin
      if (table_low_step) begin
        frm_wr_beat_q <= 9'd510;
        frm_wr_data_q <= table_low;
      end else if (table_high_step) begin
        frm_wr_beat_q <= 9'd511;
        frm_wr_data_q <= table_high;
      end else if (pad_step) begin
        frm_wr_beat_q <= wr_beat;
        frm_wr_data_q <= padded;
      end else begin
        frm_wr_beat_q <= wr_beat;
        frm_wr_data_q <= merged;
      end
    end
  end

  // Carried words of the sealed page: the first record's offset, or the
  // whole tail when no record starts in it
  logic [CARRY_W-1:0] carried_words;

  assign carried_words = (slot != '0) ? slot_offset[0][CARRY_W-1:0] : next_pos[CARRY_W-1:0];

  always_ff @(posedge gclk) begin
    if (table_high_step)
      frm_seal_paddr_q <= {carried_words, seg, seal_old ? page - 14'd1 : page};
  end

  assign frm_wr_en      = frm_wr_en_q;
  assign frm_wr_beat    = frm_wr_beat_q;
  assign frm_wr_sel     = frm_wr_sel_q;
  assign frm_wr_data    = frm_wr_data_q;
  assign frm_seal       = frm_seal_q;
  assign frm_seal_paddr = frm_seal_paddr_q;

  // ================================================================
  // Head state
  // ================================================================

  logic flush_seen;
  logic drain_seen;
  logic seal_current;
  logic seal_early;
  logic cross_gnt;

  assign flush_seen   = flush_pending | flush_req;
  assign drain_seen   = drain_pending | (drain_req & ~drain_q);
  assign seal_current = table_high_step & ~seal_old & (cross_phase == CROSS_NONE);
  assign seal_early   = table_high_step & (cross_phase == CROSS_HIGH);
  assign cross_gnt    = frm_gnt & ((state == S_RECORD) | (state == S_TAIL));

  always_ff @(posedge gclk) begin
    if (rst) begin
      state         <= S_BOUND;
      seal_old      <= 1'b0;
      seg_valid     <= 1'b0;
      next_pos      <= '0;
      slot          <= '0;
      first_page    <= 1'b1;
      frame_held    <= 1'b0;
      old_held      <= 1'b0;
      frm_req_q     <= 1'b0;
      wr_beat       <= '0;
      cross_phase   <= CROSS_NONE;
      beat_first    <= 1'b0;
      hupd_valid_q  <= 1'b0;
      rupd_valid_q  <= 1'b0;
      unplaced      <= 1'b0;
      held          <= 1'b0;
      flush_pending <= 1'b0;
      drain_pending <= 1'b0;
      drain_q       <= 1'b0;
      idle_count    <= '0;
    end else begin
      hupd_valid_q <= 1'b0;
      rupd_valid_q <= 1'b0;
      drain_q      <= drain_req;

      // Seal requests
      flush_pending <= flush_seen;
      drain_pending <= drain_seen;
      if (state == S_BOUND && !page_open) begin
        flush_pending <= 1'b0;
        drain_pending <= 1'b0;
        if (flush_seen)
          first_page <= 1'b1;
      end

      if ((state == S_BOUND) && !cand_valid && page_open && (idle_seal_cycles != '0))
        idle_count <= idle_count + 20'd1;
      else
        idle_count <= '0;

      // Frame requests and grants
      if (frm_gnt)
        frm_req_q <= 1'b0;
      else if (frame_want || cross_want)
        frm_req_q <= 1'b1;

      if (cross_gnt) begin
        wr_beat <= '0;
        if (rec_hold_old)
          old_held <= 1'b1;
        else
          frame_held <= 1'b1;
      end else if (frm_gnt) begin
        frame_held <= 1'b1;
      end

      // Early seal of a full page under a spanning host record
      case (cross_phase)
        CROSS_NONE: begin
          if (at_cross && !rec_hold_old)
            cross_phase <= CROSS_LOW;
        end
        CROSS_LOW: begin
          if (table_low_step)
            cross_phase <= CROSS_HIGH;
        end
        CROSS_HIGH: begin
          if (table_high_step) begin
            cross_phase <= CROSS_FRAME;
            frame_held  <= 1'b0;
            slot        <= '0;
            first_page  <= 1'b0;
          end
        end
        default: begin
          if (cross_gnt)
            cross_phase <= CROSS_NONE;
        end
      endcase

      if (seg_gnt)
        seg_valid <= 1'b1;

      // Updates held for a segment
      if (seg_gnt)
        unplaced <= 1'b0;
      else if (commit && !seg_valid)
        unplaced <= 1'b1;

      if (held_send) begin
        held         <= 1'b0;
        hupd_valid_q <= ~cand_rloc;
        rupd_valid_q <= cand_rloc & ~rec_dead;
      end

      if (align_step && emit)
        wr_beat <= wr_beat + 9'd1;

      case (state)
        S_BOUND: begin
          if (seal_due || seg_end) begin
            state    <= S_PAD;
            seal_old <= 1'b0;
          end else if (commit) begin
            state      <= S_RECORD;
            slot       <= slot + 6'd1;
            next_pos   <= span ? 11'(end_pos - 12'(DATA_WORDS)) : end_pos[10:0];
            beat_first <= 1'b1;
          end
        end

        S_RECORD: begin
          if (take)
            beat_first <= 1'b0;
          if (take && stream_last) begin
            state        <= S_TAIL;
            hupd_valid_q <= ~cand_rloc & ~hold_now;
            rupd_valid_q <= cand_rloc & rloc_crc_ok & ~hold_now;
            held         <= hold_now;
          end
        end

        S_TAIL: begin
          if (trailer_step) begin
            state    <= rec_hold_old ? S_TABLE_LOW : S_BOUND;
            seal_old <= rec_hold_old;
          end
        end

        S_PAD: begin
          if (pad_step)
            state <= S_TABLE_LOW;
        end

        S_TABLE_LOW: begin
          if (table_low_step)
            state <= S_TABLE_HIGH;
        end

        default: begin
          if (table_high_step) begin
            state <= S_BOUND;
            slot  <= '0;
            if (seal_old) begin
              old_held   <= 1'b0;
              first_page <= 1'b0;
            end else begin
              frame_held    <= 1'b0;
              next_pos      <= '0;
              wr_beat       <= '0;
              first_page    <= flush_seen;
              flush_pending <= 1'b0;
              drain_pending <= 1'b0;
              if (last_page)
                seg_valid <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // Segment and page numbers
  always_ff @(posedge gclk) begin
    if (seg_gnt) begin
      seg  <= seg_gnt_seg;
      page <= '0;
    end else if ((cross_gnt && rec_hold_old) || seal_early || (seal_current && !last_page)) begin
      page <= page + 14'd1;
    end
  end

  // Record fields fixed at placement
  always_ff @(posedge gclk) begin
    if (commit) begin
      rec_hold_old  <= span & cand_rloc;
      rec_rotate    <= next_pos[1:0] - cand_src;
      rec_src       <= cand_src;
      rec_last_word <= cand_src + cand_words[1:0] - 2'd2;
      rec_loc       <= {seg, page, slot[4:0]};
    end
    if (seg_gnt && (unplaced || commit))
      rec_loc[LOC_W-1:SLOT_W] <= {seg_gnt_seg, PAGE_W'(0)};
  end

  // A host update also waits behind an older held host update, so host
  // updates keep their put order. Held updates of one kind leave in the order
  // in which their records ended.
  assign hold_now = unplaced | (~cand_rloc & (held_host_heads != '0));

  // A head that has sent its update leaves the list at once, because it may
  // hold a newer update later
  always_ff @(posedge gclk) begin
    if (take && stream_last && hold_now)
      held_before <= cand_rloc ? (held_heads & ~held_host_heads) : held_host_heads;
    else
      held_before <= held_before & held_heads;
  end

  assign held_first = (held_before & held_heads) == '0;
  assign held_send  = held & seg_valid & held_first & upd_room & st_room;

  assign upd_held      = held;
  assign upd_held_host = held & ~cand_rloc;
  assign upd_rloc_due  = held & cand_rloc & seg_valid & held_first;

  always_ff @(posedge gclk) begin
    if (take && stream_last)
      rec_dead <= dead_now;
  end

  // ================================================================
  // Index updates
  // ================================================================

  assign hupd_valid = hupd_valid_q;
  assign hupd_key   = cand_key;
  assign hupd_loc   = rec_loc;
  assign hupd_tag   = cand_tag;
  assign rupd_valid = rupd_valid_q;
  assign rupd_key   = cand_key;
  assign rupd_loc   = rec_loc;
  assign rupd_old   = cand_old;

  // ================================================================
  // Segment table operations
  // ================================================================

  logic        st_push;
  logic        st_pop;
  logic [2:0]  st_push_kind;
  logic [15:0] st_push_value;

  // Draw a segment only for a waiting or unplaced record, so a reset or an idle head holds no grant
  assign seg_req = ~seg_valid & (cand_valid | unplaced) & (st_count == 2'd0);

  always_comb begin
    st_push       = 1'b0;
    st_push_kind  = ST_ADD;
    st_push_value = {9'd0, cand_units};
    if (seg_gnt) begin
      st_push      = 1'b1;
      st_push_kind = ST_OPEN;
    end else if (take && stream_last && !dead_now && !hold_now) begin
      st_push = 1'b1;
    end else if (held_send && !rec_dead) begin
      st_push = 1'b1;
    end else if (seal_current && last_page) begin
      st_push       = 1'b1;
      st_push_kind  = ST_SEAL;
      st_push_value = now;
    end
  end

  assign st_pop = st_valid & st_ready;

  always_ff @(posedge gclk) begin
    if (rst) begin
      st_count  <= '0;
      st_rd_ptr <= 1'b0;
      st_wr_ptr <= 1'b0;
    end else begin
      st_count <= st_count + 2'(st_push) - 2'(st_pop);
      if (st_push)
        st_wr_ptr <= ~st_wr_ptr;
      if (st_pop)
        st_rd_ptr <= ~st_rd_ptr;
    end
  end

  always_ff @(posedge gclk) begin
    if (st_push) begin
      st_kind_mem[st_wr_ptr]  <= st_push_kind;
      st_seg_mem[st_wr_ptr]   <= seg_gnt ? seg_gnt_seg : seg;
      st_value_mem[st_wr_ptr] <= st_push_value;
    end
  end

  assign st_valid = st_count != 2'd0;
  assign st_kind  = st_kind_mem[st_rd_ptr];
  assign st_seg   = st_seg_mem[st_rd_ptr];
  assign st_units = UNITS_W'(st_value_mem[st_rd_ptr][6:0]);
  assign st_time  = st_value_mem[st_rd_ptr];

  // ================================================================
  // Clock gate enable
  // ================================================================

  assign head_busy = (state != S_BOUND) | cand_valid | frame_held | old_held | s1_valid
                   | s1_last_moved | (st_count != 2'd0) | hupd_valid_q | rupd_valid_q | held
                   | frm_req_q | frm_wr_en_q | frm_seal_q | flush_pending | drain_pending;

  assign head_wake = (host_valid & (host_head == 3'(HEAD)))
                   | (rloc_valid & (rloc_head == 3'(HEAD)))
                   | seg_gnt | frm_gnt | flush_req | (drain_req ^ drain_q);

  // ================================================================
  // Assertions
  // ================================================================

  property update_has_segment;
    @(posedge clk) disable iff (rst)
      (hupd_valid_q || rupd_valid_q) |-> seg_valid;
  endproperty

  property seal_has_segment;
    @(posedge clk) disable iff (rst)
      table_high_step |-> seg_valid;
  endproperty

  assert_update_segment : assert property (update_has_segment)
    else $error("log_head: index update sent without a segment");

  assert_seal_segment : assert property (seal_has_segment)
    else $error("log_head: page sealed without a segment");

endmodule
