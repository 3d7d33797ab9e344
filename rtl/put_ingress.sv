// ----------------------------------------------------------------
// put_ingress.sv  Put port, packet parser and head dispatch
// ----------------------------------------------------------------

module put_ingress
  import otaru_pkg::*;
#(
  parameter int NUM_HEADS = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Put stream
  input  logic [255:0]         put_tdata,
  input  logic [31:0]          put_tkeep,
  input  logic                 put_tlast,
  input  logic                 put_tvalid,
  output logic                 put_tready,

  // Hazard table
  output logic                 hz_wr_valid,
  output logic [KEY_W-1:0]     hz_wr_key,
  input  logic [TAG_W-1:0]     hz_wr_tag,
  input  logic                 hz_room,

  // Host record stream
  output logic                 host_valid,
  output logic [2:0]           host_head,
  input  logic [NUM_HEADS-1:0] host_ready,
  output logic [255:0]         host_data,
  output logic                 host_first,
  output logic                 host_last,
  output logic [LEN_W-1:0]     host_len,
  output logic [KEY_W-1:0]     host_key,
  output logic [TAG_W-1:0]     host_tag,

  // Control packets
  output logic                 ctl_valid,
  input  logic                 ctl_ready,
  output logic [255:0]         ctl_beat,
  output logic                 count_unknown,
  output logic                 count_malformed,
  input  logic                 seq_load,
  input  logic [SEQ_W-1:0]     seq_value,
  input  logic                 ingress_hold
);

  localparam logic [LEN_W-1:0] MAX_LEN = 13'd4096;

  // ================================================================
  // Root clock gate
  // ================================================================

  logic gated_clk;
  logic unit_busy;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (put_tvalid | unit_busy | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ================================================================
  // Port stage: two-entry skid buffer
  // ================================================================

  logic         ready_reg;
  logic         accept;
  logic         expect_first;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         skid_wr_ptr;
  logic         skid_rd_ptr;
  logic         skid_pop;
  logic [255:0] skid_data  [2];
  logic [31:0]  skid_keep  [2];
  logic         skid_last  [2];

  assign put_tready = ready_reg & ~rst;
  assign accept     = put_tvalid & put_tready;

  assign skid_count_next = skid_count + {1'b0, accept} - {1'b0, skid_pop};

  // The ready register listens while the unit is gated off, because
  // room and hold change without any put traffic
  always_ff @(posedge clk) begin
    if (rst)
      ready_reg <= 1'b0;
    else
      ready_reg <= (skid_count_next != 2'd2) & hz_room & ~ingress_hold;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      skid_count   <= '0;
      skid_wr_ptr  <= 1'b0;
      skid_rd_ptr  <= 1'b0;
      expect_first <= 1'b1;
    end else begin
      skid_count <= skid_count_next;
      if (accept) begin
        skid_wr_ptr  <= ~skid_wr_ptr;
        expect_first <= put_tlast;
      end
      if (skid_pop)
        skid_rd_ptr <= ~skid_rd_ptr;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    always_ff @(posedge gated_clk) begin
      if (accept && (skid_wr_ptr == 1'(entry))) begin
        skid_data[entry]  <= put_tdata;
        skid_keep[entry]  <= put_tkeep;
        skid_last[entry]  <= put_tlast;
      end
    end
  end

  // ================================================================
  // First-beat decode and hazard write
  // ================================================================

  // Every accepted first beat is decoded from its skid entry in the
  // next cycle, whether or not the parser has reached it, so a put's
  // key is written two cycles after its transfer even while the heads
  // stall.
  logic               snoop_valid;
  logic               snoop_entry;
  logic [7:0]         snoop_opcode;
  logic [LEN_W-1:0]   snoop_len;
  logic [KEY_W-1:0]   snoop_key;
  logic               snoop_put;

  assign snoop_opcode = skid_data[snoop_entry][7:0];
  assign snoop_len    = skid_data[snoop_entry][28:16];
  assign snoop_key    = skid_data[snoop_entry][127:64];
  assign snoop_put    = snoop_valid && (snoop_opcode == OP_PUT) && (snoop_len <= MAX_LEN);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      snoop_valid <= 1'b0;
      hz_wr_valid <= 1'b0;
    end else begin
      snoop_valid <= accept & expect_first;
      hz_wr_valid <= snoop_put;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept)
      snoop_entry <= skid_wr_ptr;
    if (snoop_put)
      hz_wr_key <= snoop_key;
  end

  // ================================================================
  // Tag queue
  // ================================================================

  // A header may reach dispatch in the cycle of its own hazard write,
  // so the returned tag bypasses the queue when it is empty.
  logic             tag_take;
  logic             tag_ready;
  logic [TAG_W-1:0] tag_head;
  logic [1:0]       tag_count;
  logic             tag_wr_ptr;
  logic             tag_rd_ptr;
  logic             tag_push;
  logic             tag_pop;
  logic [TAG_W-1:0] tag_store [2];

  assign tag_ready = (tag_count != 2'd0) | hz_wr_valid;
  assign tag_head  = (tag_count != 2'd0) ? tag_store[tag_rd_ptr] : hz_wr_tag;
  assign tag_push  = hz_wr_valid & ~(tag_take & (tag_count == 2'd0));
  assign tag_pop   = tag_take & (tag_count != 2'd0);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      tag_count  <= '0;
      tag_wr_ptr <= 1'b0;
      tag_rd_ptr <= 1'b0;
    end else begin
      tag_count <= tag_count + {1'b0, tag_push} - {1'b0, tag_pop};
      if (tag_push)
        tag_wr_ptr <= ~tag_wr_ptr;
      if (tag_pop)
        tag_rd_ptr <= ~tag_rd_ptr;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_tag
    always_ff @(posedge gated_clk) begin
      if (tag_push && (tag_wr_ptr == 1'(entry)))
        tag_store[entry] <= hz_wr_tag;
    end
  end

  // ================================================================
  // Parser
  // ================================================================

  typedef enum logic [1:0] {
    PARSE_FIRST,
    PARSE_VALUE,
    PARSE_ZERO,
    PARSE_DISCARD
  } parse_state_t;

  parse_state_t parse_state;
  parse_state_t parse_state_next;

  logic               head_valid;
  logic [255:0]       head_data;
  logic [31:0]        head_keep;
  logic               head_last;
  logic [7:0]         head_opcode;
  logic [LEN_W-1:0]   head_len;
  logic [HINT_W-1:0]  head_hint;
  logic               head_is_put;
  logic               head_is_control;
  logic               head_len_ok;

  assign head_valid      = skid_count != 2'd0;
  assign head_data       = skid_data[skid_rd_ptr];
  assign head_keep       = skid_keep[skid_rd_ptr];
  assign head_last       = skid_last[skid_rd_ptr];
  assign head_opcode     = head_data[7:0];
  assign head_len        = head_data[28:16];
  assign head_hint       = head_data[9:8];
  assign head_is_put     = head_opcode == OP_PUT;
  assign head_is_control = (head_opcode >= OP_REG_WRITE) && (head_opcode <= OP_SEG_LOAD);
  assign head_len_ok     = head_len <= MAX_LEN;

  // Record progress
  logic [7:0]         beats_left;
  logic [LEN_W-1:0]   bytes_left;
  logic [31:0]        byte_mask;
  logic [7:0]         len_beats;

  assign len_beats = head_len[12:5] + {7'd0, |head_len[4:0]};

  always_comb begin
    for (int index = 0; index < BEAT_B; index++)
      byte_mask[index] = (|bytes_left[LEN_W-1:5]) || (5'(index) < bytes_left[4:0]);
  end

  // Output register
  logic               out_valid;
  logic               out_control;
  logic [2:0]         out_head;
  logic               out_take;
  logic               out_free;

  logic               head_ready;

  always_comb begin
    head_ready = 1'b0;
    for (int head = 0; head < NUM_HEADS; head++) begin
      if (out_head == 3'(head))
        head_ready = host_ready[head];
    end
  end

  assign out_take = out_valid & (out_control ? ctl_ready : head_ready);
  assign out_free = ~out_valid | out_take;

  // Sequence of the next put, with a register write in this cycle applied
  logic [SEQ_W-1:0]   sequence_reg;
  logic [SEQ_W-1:0]   sequence_now;

  assign sequence_now = seq_load ? seq_value : sequence_reg;

  // Next-step decisions
  logic load_header;
  logic load_control;
  logic load_value;
  logic load_zero;
  logic raise_unknown;
  logic raise_malformed;

  always_comb begin
    parse_state_next = parse_state;
    skid_pop         = 1'b0;
    load_header      = 1'b0;
    load_control     = 1'b0;
    load_value       = 1'b0;
    load_zero        = 1'b0;
    raise_unknown    = 1'b0;
    raise_malformed  = 1'b0;
    tag_take         = 1'b0;

    case (parse_state)
      PARSE_FIRST: begin
        if (head_valid) begin
          if (head_is_put && head_len_ok) begin
            if (out_free && tag_ready) begin
              skid_pop    = 1'b1;
              load_header = 1'b1;
              tag_take    = 1'b1;
              if (head_len == '0) begin
                if (!head_last) begin
                  parse_state_next = PARSE_DISCARD;
                  raise_malformed  = 1'b1;
                end
              end else if (head_last) begin
                parse_state_next = PARSE_ZERO;
                raise_malformed  = 1'b1;
              end else begin
                parse_state_next = PARSE_VALUE;
              end
            end
          end else if (head_is_put) begin
            skid_pop        = 1'b1;
            raise_malformed = 1'b1;
            if (!head_last)
              parse_state_next = PARSE_DISCARD;
          end else if (head_is_control) begin
            if (out_free) begin
              skid_pop     = 1'b1;
              load_control = 1'b1;
              if (!head_last) begin
                parse_state_next = PARSE_DISCARD;
                raise_malformed  = 1'b1;
              end
            end
          end else begin
            skid_pop      = 1'b1;
            raise_unknown = 1'b1;
            if (!head_last)
              parse_state_next = PARSE_DISCARD;
          end
        end
      end

      PARSE_VALUE: begin
        if (head_valid && out_free) begin
          skid_pop   = 1'b1;
          load_value = 1'b1;
          if (beats_left == 8'd1) begin
            if (head_last) begin
              parse_state_next = PARSE_FIRST;
            end else begin
              parse_state_next = PARSE_DISCARD;
              raise_malformed  = 1'b1;
            end
          end else if (head_last) begin
            parse_state_next = PARSE_ZERO;
            raise_malformed  = 1'b1;
          end
        end
      end

      PARSE_ZERO: begin
        if (out_free) begin
          load_zero = 1'b1;
          if (beats_left == 8'd1)
            parse_state_next = PARSE_FIRST;
        end
      end

      default: begin
        if (head_valid) begin
          skid_pop = 1'b1;
          if (head_last)
            parse_state_next = PARSE_FIRST;
        end
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      parse_state     <= PARSE_FIRST;
      count_unknown   <= 1'b0;
      count_malformed <= 1'b0;
      sequence_reg    <= '0;
    end else begin
      parse_state     <= parse_state_next;
      count_unknown   <= raise_unknown;
      count_malformed <= raise_malformed;
      if (seq_load || load_header)
        sequence_reg <= sequence_now + {31'd0, load_header};
    end
  end

  // Beats and bytes still to come
  always_ff @(posedge gated_clk) begin
    if (load_header) begin
      beats_left <= len_beats;
      bytes_left <= head_len;
    end else if (load_value || load_zero) begin
      beats_left <= beats_left - 8'd1;
      bytes_left <= bytes_left - 13'd32;
    end
  end

  // ================================================================
  // Output register
  // ================================================================

  logic         out_first;
  logic         out_last;
  logic         out_load;
  logic [255:0] out_data;
  logic [255:0] out_data_next;

  assign out_load = load_header | load_control | load_value | load_zero;

  always_comb begin
    out_data_next = '0;
    if (load_header) begin
      // Header in words 2 and 3, words 0 and 1 zero
      out_data_next[255:128] = {sequence_now, 7'd0, 1'b1, 6'd0, head_hint, 3'd0, head_len, head_data[127:64]};
    end else if (load_control) begin
      // Bits 159:128 are unused by every control packet, so they carry
      // the sequence of the next put to the SEQUENCE readback
      out_data_next = {head_data[255:160], sequence_now, head_data[127:0]};
    end else if (load_value) begin
      // Bytes past the length or without tkeep are zero
      for (int index = 0; index < BEAT_B; index++) begin
        if (head_keep[index] && byte_mask[index])
          out_data_next[8*index +: 8] = head_data[8*index +: 8];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (out_free)
      out_valid <= out_load;
  end

  always_ff @(posedge gated_clk) begin
    if (out_load) begin
      out_data    <= out_data_next;
      out_control <= load_control;
      out_first   <= load_header;
      out_last    <= load_header ? (head_len == '0) : (beats_left == 8'd1);
    end

    if (load_header) begin
      out_head <= 3'(head_hint % NUM_HEADS);
      host_len <= head_len;
      host_key <= head_data[127:64];
      host_tag <= tag_head;
    end
  end

  assign host_valid = out_valid & ~out_control;
  assign host_head  = out_head;
  assign host_data  = out_data;
  assign host_first = out_first;
  assign host_last  = out_last;
  assign ctl_valid  = out_valid & out_control;
  assign ctl_beat   = out_data;

  // ================================================================
  // Activity
  // ================================================================

  assign unit_busy = (skid_count != 2'd0) | snoop_valid | hz_wr_valid | (tag_count != 2'd0)
                   | (parse_state != PARSE_FIRST) | out_valid | count_unknown | count_malformed;

  // ================================================================
  // Assertions
  // ================================================================

  property put_key_written;
    @(posedge clk) disable iff (rst)
      $past(accept && expect_first && (put_tdata[7:0] == OP_PUT) && (put_tdata[28:16] <= MAX_LEN), 2)
        |-> (hz_wr_valid && (hz_wr_key == $past(put_tdata[127:64], 2)));
  endproperty

  assert_put_key_written : assert property (put_key_written)
    else $error("put_ingress: put key not in the hazard table within 3 cycles");

  property tag_queue_bounded;
    @(posedge clk) disable iff (rst)
      !(tag_push && !tag_pop && (tag_count == 2'd2));
  endproperty

  assert_tag_queue : assert property (tag_queue_bounded)
    else $error("put_ingress: tag queue overflow");

endmodule
