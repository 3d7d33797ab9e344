// ----------------------------------------------------------------
// otaru_pkg.sv  Shared constants, encodings and functions
// ----------------------------------------------------------------

package otaru_pkg;

  // Field widths
  localparam int KEY_W    = 64;
  localparam int SEG_W    = 13;
  localparam int PAGE_W   = 14;
  localparam int SLOT_W   = 5;
  localparam int LOC_W    = SEG_W + PAGE_W + SLOT_W;
  localparam int PADDR_W  = SEG_W + PAGE_W;
  localparam int CARRY_W  = 10;
  localparam int PUSER_W  = CARRY_W + PADDR_W;
  localparam int LEN_W    = 13;
  localparam int SEQ_W    = 32;
  localparam int TAG_W    = 5;
  localparam int UNITS_W  = 23;
  localparam int TIME_W   = 16;
  localparam int SCORE_W  = 15;
  localparam int HINT_W   = 2;
  localparam int BEAT_W   = 256;
  localparam int BEAT_B   = 32;

  // Page geometry
  localparam int PAGE_BEATS     = 512;
  localparam int DATA_BEATS     = 510;
  localparam int DATA_WORDS     = 2040;
  localparam int SLOTS_PER_PAGE = 32;
  localparam int HAZARD_ENTRIES = 32;
  localparam int GRANT_ENTRIES  = 8;
  localparam int HALF_PAGES     = 8192;
  localparam int WINDOW_LINES   = 512;

  // Special location of a host put
  localparam logic [LOC_W-1:0] LOC_HOST = '1;

  // Put stream opcodes
  localparam logic [7:0] OP_PUT       = 8'h01;
  localparam logic [7:0] OP_REG_WRITE = 8'h02;
  localparam logic [7:0] OP_REG_READ  = 8'h03;
  localparam logic [7:0] OP_GRANT     = 8'h04;
  localparam logic [7:0] OP_FLUSH     = 8'h05;
  localparam logic [7:0] OP_RELEASE   = 8'h06;
  localparam logic [7:0] OP_VIC_ANS   = 8'h07;
  localparam logic [7:0] OP_VIC_END   = 8'h08;
  localparam logic [7:0] OP_SEG_LOAD  = 8'h09;

  // Register addresses
  localparam logic [7:0] REG_CONTROL   = 8'h00;
  localparam logic [7:0] REG_IDLE_SEAL = 8'h01;
  localparam logic [7:0] REG_TICK      = 8'h02;
  localparam logic [7:0] REG_MAP_BASE  = 8'h03;
  localparam logic [7:0] REG_SEQUENCE  = 8'h04;
  localparam logic [7:0] REG_REBUILD   = 8'h05;
  localparam logic [7:0] REG_TIME      = 8'h06;
  localparam logic [7:0] REG_STATUS    = 8'h10;
  localparam logic [7:0] REG_COUNTERS  = 8'h11;
  localparam logic [7:0] REG_VICTIM    = 8'h12;

  // Message types on idx_tuser
  localparam logic [1:0] MSG_UPDATE      = 2'd0;
  localparam logic [1:0] MSG_VICTIM      = 2'd1;
  localparam logic [1:0] MSG_VICTIM_DONE = 2'd2;
  localparam logic [1:0] MSG_NOTICE      = 2'd3;

  // Notice kinds
  localparam logic [7:0] NK_CRC        = 8'h01;
  localparam logic [7:0] NK_TRUNCATED  = 8'h02;
  localparam logic [7:0] NK_ORDER      = 8'h03;
  localparam logic [7:0] NK_FRAMING    = 8'h04;
  localparam logic [7:0] NK_AXI        = 8'h05;
  localparam logic [7:0] NK_LOW_WATER  = 8'h08;
  localparam logic [7:0] NK_EXHAUSTED  = 8'h09;
  localparam logic [7:0] NK_GRANT_OVER = 8'h0A;
  localparam logic [7:0] NK_READBACK   = 8'h10;

  // Victim answers
  localparam logic ANS_SKIP  = 1'b0;
  localparam logic ANS_ABORT = 1'b1;

  // Segment table operations
  localparam logic [2:0] ST_ADD  = 3'd0;
  localparam logic [2:0] ST_SUB  = 3'd1;
  localparam logic [2:0] ST_OPEN = 3'd2;
  localparam logic [2:0] ST_SEAL = 3'd3;
  localparam logic [2:0] ST_LOAD = 3'd4;
  localparam logic [2:0] ST_FREE = 3'd5;

  // CRC-32C polynomial in its unreflected form
  localparam logic [31:0] CRC_POLY = 32'h1EDC6F41;

  // Unreflected update over bytes in stream order (byte 0 first), each byte
  // MSB first. The CRC units build their masks from it with bit-reversed
  // bytes, which gives the reflected CRC-32C register in reverse bit order.
  function automatic logic [31:0] crc_bytes(input logic [31:0] state,
                                            input logic [BEAT_W-1:0] data,
                                            input int nbytes);
    logic [31:0] crc;
    logic        feedback;
    crc = state;
    for (int byte_index = 0; byte_index < nbytes; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = crc[31] ^ data[8*byte_index+bit_index];
        crc = {crc[30:0], 1'b0};
        if (feedback)
          crc = crc ^ CRC_POLY;
      end
    end
    return crc;
  endfunction

  // Record footprint in 8-byte words: header, value, trailer
  function automatic logic [9:0] record_words(input logic [LEN_W-1:0] len);
    return 10'd3 + 10'((len + 13'd7) >> 3);
  endfunction

  // Live-count units of a record (64-byte units, rounded up)
  function automatic logic [6:0] record_units(input logic [LEN_W-1:0] len);
    logic [12:0] bytes;
    bytes = 13'(record_words(len)) << 3;
    return 7'((bytes + 13'd63) >> 6);
  endfunction

  // Cost-benefit table: (1 - u) / (1 + u) for u = index / 256
  function automatic logic [7:0] benefit(input logic [7:0] index);
    int value;
    value = (256 * (256 - int'(index))) / (256 + int'(index));
    if (value > 255)
      value = 255;
    return 8'(value);
  endfunction

endpackage
