// ----------------------------------------------------------------
// log_head_crc.sv  Record CRC-32C, one beat per cycle
// ----------------------------------------------------------------

module log_head_crc
  import otaru_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic              beat_valid,
  input  logic [BEAT_W-1:0] beat_data,
  input  logic [1:0]        first_word,
  input  logic [1:0]        last_word,
  output logic [31:0]       crc
);

  // ================================================================
  // Matrices
  // ================================================================

  // Row i of the data matrix selects the beat bits that feed bit i of
  // the state after a full beat from a zero state. The state is the
  // reflected CRC register in reverse bit order, so each byte enters from
  // bit 0.
  function automatic logic [31:0][BEAT_W-1:0] data_matrix();
    logic [31:0][BEAT_W-1:0] state;
    logic [BEAT_W-1:0]       feedback;
    state = '0;
    for (int byte_index = 0; byte_index < BEAT_B; byte_index++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        feedback = state[31];
        feedback[8*byte_index+bit_index] = ~feedback[8*byte_index+bit_index];
        for (int row = 31; row > 0; row--)
          state[row] = state[row-1] ^ (CRC_POLY[row] ? feedback : '0);
        state[0] = CRC_POLY[0] ? feedback : '0;
      end
    end
    return state;
  endfunction

  // Row i of a state matrix selects the state bits that feed bit i after
  // the state has shifted through the given number of zero words.
  function automatic logic [31:0][31:0] state_matrix(input int words);
    logic [31:0][31:0] state;
    logic [31:0]       feedback;
    for (int row = 0; row < 32; row++)
      state[row] = 32'(1) << row;
    for (int step = 0; step < 64 * words; step++) begin
      feedback = state[31];
      for (int row = 31; row > 0; row--)
        state[row] = state[row-1] ^ (CRC_POLY[row] ? feedback : '0);
      state[0] = CRC_POLY[0] ? feedback : '0;
    end
    return state;
  endfunction

  localparam logic [31:0][BEAT_W-1:0] DATA_TERM = data_matrix();
  localparam logic [31:0][31:0]       STATE_1   = state_matrix(1);
  localparam logic [31:0][31:0]       STATE_2   = state_matrix(2);
  localparam logic [31:0][31:0]       STATE_3   = state_matrix(3);
  localparam logic [31:0][31:0]       STATE_4   = state_matrix(4);

  // ================================================================
  // Data term stage
  // ================================================================

  logic [BEAT_W-1:0] masked;
  logic [BEAT_W-1:0] justified;
  logic [31:0]       term;
  logic [31:0]       term_q;
  logic [1:0]        words_q;
  logic              term_valid_q;

  // Words ahead of the record are zeroed, since leading zeros add nothing to the term
  always_comb begin
    for (int word = 0; word < 4; word++)
      masked[64*word +: 64] = (2'(word) < first_word) ? 64'd0 : beat_data[64*word +: 64];
  end

  // The last word moves to word 3, with zeros ahead of the record
  always_comb begin
    case (last_word)
      2'd0:    justified = {masked[63:0],  192'd0};
      2'd1:    justified = {masked[127:0], 128'd0};
      2'd2:    justified = {masked[191:0], 64'd0};
      default: justified = masked;
    endcase
  end

  always_comb begin
    for (int row = 0; row < 32; row++)
      term[row] = ^(justified & DATA_TERM[row]);
  end

  always_ff @(posedge clk) begin
    if (rst)
      term_valid_q <= 1'b0;
    else
      term_valid_q <= beat_valid;
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      term_q  <= term;
      words_q <= last_word - first_word;
    end
  end

  // ================================================================
  // State loop
  // ================================================================

  logic [31:0] state;
  logic [31:0] shifted;

  always_comb begin
    for (int row = 0; row < 32; row++) begin
      case (words_q)
        2'd0:    shifted[row] = ^(state & STATE_1[row]);
        2'd1:    shifted[row] = ^(state & STATE_2[row]);
        2'd2:    shifted[row] = ^(state & STATE_3[row]);
        default: shifted[row] = ^(state & STATE_4[row]);
      endcase
    end
  end

  // A beat advances the state over its record words only, so the all-ones
  // preset meets word 0 and not the words ahead of it
  always_ff @(posedge clk) begin
    if (start)
      state <= '1;
    else if (term_valid_q)
      state <= shifted ^ term_q;
  end

  // Reflected result, inverted
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++)
      crc[bit_index] = ~state[31-bit_index];
  end

endmodule
