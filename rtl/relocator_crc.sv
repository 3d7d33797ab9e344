// ----------------------------------------------------------------
// relocator_crc.sv  CRC-32C check of relocated records
// ----------------------------------------------------------------

module relocator_crc
  import otaru_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                flush,

  // Segment of a live record
  input  logic                job_valid,
  input  logic                job_load,
  input  logic [BEAT_W-1:0]   job_beat,
  input  logic [1:0]          job_start,
  input  logic [2:0]          job_end,
  input  logic                job_first,
  input  logic                job_trailer,
  input  logic                job_cancel,
  input  logic [PAGE_W-1:0]   job_page,

  // Verdict, one per record, in record order
  output logic                verdict_valid,
  output logic                verdict_ok,
  output logic                verdict_error,
  output logic [PAGE_W-1:0]   verdict_page,
  output logic                busy
);

  // ================================================================
  // Term masks
  // ================================================================

  // Bit i of a term is the parity of the inputs under mask i, since the CRC
  // is linear. The masks come from crc_bytes over unit vectors. The state is
  // the reflected CRC register in reverse bit order, so each byte enters from
  // bit 0, and bit b of a byte goes to crc_bytes as bit 7 - b.
  typedef logic [31:0][BEAT_W-1:0] data_masks_t;
  typedef logic [3:0][31:0][31:0]  state_masks_t;
  typedef logic [3:0][31:0]        preset_terms_t;

  function automatic data_masks_t build_data_masks();
    data_masks_t       masks;
    logic [BEAT_W-1:0] unit;
    logic [31:0]       term;
    masks = '0;
    for (int source = 0; source < BEAT_W; source++) begin
      unit             = '0;
      unit[source ^ 7] = 1'b1;
      term             = crc_bytes(32'h0, unit, BEAT_B);
      for (int bit_index = 0; bit_index < 32; bit_index++)
        masks[bit_index][source] = term[bit_index];
    end
    return masks;
  endfunction

  // Entry k advances the state over k + 1 zero words
  function automatic state_masks_t build_state_masks();
    state_masks_t masks;
    logic [31:0]  unit;
    logic [31:0]  term;
    masks = '0;
    for (int words = 0; words < 4; words++) begin
      for (int source = 0; source < 32; source++) begin
        unit         = '0;
        unit[source] = 1'b1;
        term         = crc_bytes(unit, '0, 8 * (words + 1));
        for (int bit_index = 0; bit_index < 32; bit_index++)
          masks[words][bit_index][source] = term[bit_index];
      end
    end
    return masks;
  endfunction

  // Entry k is the all-ones preset advanced over k + 1 zero words
  function automatic preset_terms_t build_preset_terms();
    preset_terms_t terms;
    for (int words = 0; words < 4; words++)
      terms[words] = crc_bytes('1, '0, 8 * (words + 1));
    return terms;
  endfunction

  localparam data_masks_t   DATA_MASKS   = build_data_masks();
  localparam state_masks_t  STATE_MASKS  = build_state_masks();
  localparam preset_terms_t PRESET_TERMS = build_preset_terms();

  // ================================================================
  // Stage 0: align the record words to the end of the beat
  // ================================================================

  logic [BEAT_W-1:0] aligned;
  logic [63:0]       trailer_word;
  logic [2:0]        word_count;

  always_comb begin
    aligned = '0;
    for (int slot = 0; slot < 4; slot++) begin
      for (int source = 0; source < 4; source++) begin
        if ((source - slot == int'(job_end) - 4) && (source >= int'(job_start)))
          aligned[64*slot +: 64] = job_beat[64*source +: 64];
      end
    end
  end

  assign trailer_word = job_beat[64*job_end[1:0] +: 64];
  assign word_count   = job_end - {1'b0, job_start};

  logic              s0_valid;
  logic [BEAT_W-1:0] s0_aligned;
  logic [2:0]        s0_words;
  logic              s0_first;
  logic              s0_trailer;
  logic              s0_cancel;
  logic [32:0]       s0_check;
  logic [PAGE_W-1:0] s0_page;

  always_ff @(posedge clk) begin
    if (rst || flush)
      s0_valid <= 1'b0;
    else
      s0_valid <= job_valid;
  end

  always_ff @(posedge clk) begin
    if (job_load) begin
      s0_aligned <= aligned;
      s0_words   <= word_count;
      s0_first   <= job_first;
      s0_trailer <= job_trailer;
      s0_cancel  <= job_cancel;
      s0_check   <= trailer_word[32:0];
      s0_page    <= job_page;
    end
  end

  // ================================================================
  // Stage 1: data term of the beat from a zero state
  // ================================================================

  logic              s1_valid;
  logic [31:0]       s1_term;
  logic [2:0]        s1_words;
  logic              s1_first;
  logic              s1_trailer;
  logic              s1_cancel;
  logic [32:0]       s1_check;
  logic [PAGE_W-1:0] s1_page;
  logic [31:0]       data_term;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_data_term
    assign data_term[bit_index] = ^(s0_aligned & DATA_MASKS[bit_index]);
  end

  always_ff @(posedge clk) begin
    if (rst || flush)
      s1_valid <= 1'b0;
    else
      s1_valid <= s0_valid;
  end

  always_ff @(posedge clk) begin
    if (s0_valid) begin
      s1_term    <= data_term;
      s1_words   <= s0_words;
      s1_first   <= s0_first;
      s1_trailer <= s0_trailer;
      s1_cancel  <= s0_cancel;
      s1_check   <= s0_check;
      s1_page    <= s0_page;
    end
  end

  // ================================================================
  // Stage 2: state loop and trailer compare
  // ================================================================

  logic [31:0] state;
  logic [31:0] shifted [4];
  logic [31:0] preset_term;
  logic [31:0] next_state;
  logic [31:0] expected;

  // Advance the state over as many zero words as the beat carried
  for (genvar words = 0; words < 4; words++) begin : g_shift
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
      assign shifted[words][bit_index] = ^(state & STATE_MASKS[words][bit_index]);
    end
  end

  // A record's first segment starts from the all-ones preset
  always_comb begin
    case (s1_words)
      3'd1:    preset_term = PRESET_TERMS[0];
      3'd2:    preset_term = PRESET_TERMS[1];
      3'd3:    preset_term = PRESET_TERMS[2];
      3'd4:    preset_term = PRESET_TERMS[3];
      default: preset_term = '1;
    endcase
  end

  always_comb begin
    case (s1_words)
      3'd1:    next_state = shifted[0] ^ s1_term;
      3'd2:    next_state = shifted[1] ^ s1_term;
      3'd3:    next_state = shifted[2] ^ s1_term;
      3'd4:    next_state = shifted[3] ^ s1_term;
      default: next_state = state ^ s1_term;
    endcase
    if (s1_first)
      next_state = preset_term ^ s1_term;
  end

  always_ff @(posedge clk) begin
    if (s1_valid)
      state <= next_state;
  end

  // Verdict registers
  logic match;

  // The trailer holds the reflected result inverted
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++)
      expected[bit_index] = ~s1_check[31-bit_index];
  end

  assign match = (next_state == expected);

  always_ff @(posedge clk) begin
    if (rst || flush)
      verdict_valid <= 1'b0;
    else
      verdict_valid <= s1_valid & s1_trailer;
  end

  always_ff @(posedge clk) begin
    if (s1_valid && s1_trailer) begin
      verdict_ok    <= match & ~s1_check[32] & ~s1_cancel;
      verdict_error <= ~match & ~s1_check[32] & ~s1_cancel;
      verdict_page  <= s1_page;
    end
  end

  assign busy = s0_valid | s1_valid | verdict_valid;

endmodule
