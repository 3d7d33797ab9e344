// ----------------------------------------------------------------
// otaru_model.sv  Reference model of the Otaru-VLS formats
// ----------------------------------------------------------------

// Bench arithmetic mixes widths and timing on purpose
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off ZERODLY */
/* verilator lint_off SIDEEFFECT */

`timescale 1ns/1ps

package otaru_model;

  // ----------------------------------------------------------------
  // Sizes and codes
  // ----------------------------------------------------------------

  localparam int          PAGE_BEATS      = 512;
  localparam int          RECORD_WORDS    = 2040;
  localparam int          SLOTS           = 32;
  localparam int          MAX_LENGTH      = 4096;
  localparam int          SEGMENTS        = 8192;
  localparam int          SEGMENT_PAGES   = 16384;
  localparam int          HALF_PAGES      = 8192;
  localparam int          MAP_HALF_LINES  = 512;
  localparam int          MAP_HALF_BYTES  = 16384;
  localparam logic [31:0] HOST_OLD        = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_POLY        = 32'h1EDC_6F41;
  localparam logic [31:0] CRC_PRESET      = 32'hFFFF_FFFF;

  localparam int OP_PUT       = 8'h01;
  localparam int OP_WRITE     = 8'h02;
  localparam int OP_READ      = 8'h03;
  localparam int OP_GRANT     = 8'h04;
  localparam int OP_FLUSH     = 8'h05;
  localparam int OP_RELEASE   = 8'h06;
  localparam int OP_ANSWER    = 8'h07;
  localparam int OP_VICTIM_END = 8'h08;
  localparam int OP_LOAD      = 8'h09;

  localparam int MSG_UPDATE   = 0;
  localparam int MSG_VICTIM   = 1;
  localparam int MSG_DONE     = 2;
  localparam int MSG_NOTICE   = 3;

  localparam int NOTE_CRC       = 8'h01;
  localparam int NOTE_TRUNCATED = 8'h02;
  localparam int NOTE_ORDER     = 8'h03;
  localparam int NOTE_FRAMING   = 8'h04;
  localparam int NOTE_AXI       = 8'h05;
  localparam int NOTE_LOW_WATER = 8'h08;
  localparam int NOTE_EXHAUSTED = 8'h09;
  localparam int NOTE_OVERFLOW  = 8'h0A;
  localparam int NOTE_READBACK  = 8'h10;

  localparam int REG_CONTROL   = 8'h00;
  localparam int REG_IDLE_SEAL = 8'h01;
  localparam int REG_TICK      = 8'h02;
  localparam int REG_MAP_BASE  = 8'h03;
  localparam int REG_SEQUENCE  = 8'h04;
  localparam int REG_REBUILD   = 8'h05;
  localparam int REG_TIME      = 8'h06;
  localparam int REG_STATUS    = 8'h10;
  localparam int REG_COUNTERS  = 8'h11;
  localparam int REG_VICTIM    = 8'h12;

  typedef logic [255:0] beat_t;
  typedef logic [63:0]  word_t;

  // ----------------------------------------------------------------
  // CRC-32C, reflected, preset all ones, result inverted
  // ----------------------------------------------------------------

  logic [31:0] crc_table [256];
  bit          crc_table_ready = 0;

  function automatic void crc_build_table();
    logic [31:0] reflected;
    logic [31:0] value;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      reflected[bit_index] = CRC_POLY[31 - bit_index];
    for (int index = 0; index < 256; index++) begin
      value = 32'(index);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        value = value[0] ? ((value >> 1) ^ reflected) : (value >> 1);
      crc_table[index] = value;
    end
    crc_table_ready = 1;
  endfunction

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    if (!crc_table_ready)
      crc_build_table();
    return (crc >> 8) ^ crc_table[crc[7:0] ^ data];
  endfunction

  // Bytes of a word go least significant first
  function automatic logic [31:0] crc_word(logic [31:0] crc, word_t word);
    for (int byte_index = 0; byte_index < 8; byte_index++)
      crc = crc_byte(crc, word[8*byte_index +: 8]);
    return crc;
  endfunction

  function automatic logic [31:0] crc_of_bytes(logic [7:0] data [$]);
    logic [31:0] crc;
    crc = CRC_PRESET;
    foreach (data[index])
      crc = crc_byte(crc, data[index]);
    return ~crc;
  endfunction

  function automatic logic [31:0] crc_of_words(word_t words [$]);
    logic [31:0] crc;
    crc = CRC_PRESET;
    foreach (words[index])
      crc = crc_word(crc, words[index]);
    return ~crc;
  endfunction

  // ----------------------------------------------------------------
  // Location arithmetic
  // ----------------------------------------------------------------

  function automatic logic [31:0] location(int segment, int page, int slot);
    return {segment[12:0], page[13:0], slot[4:0]};
  endfunction

  function automatic int location_segment(logic [31:0] value);
    return int'(value[31:19]);
  endfunction

  function automatic int location_page(logic [31:0] value);
    return int'(value[18:5]);
  endfunction

  function automatic int location_slot(logic [31:0] value);
    return int'(value[4:0]);
  endfunction

  function automatic logic [26:0] page_address(int segment, int page);
    return {segment[12:0], page[13:0]};
  endfunction

  // Bit of the half-segment window that covers a record's first word
  function automatic int granule(int page, int word_offset);
    return ((page % HALF_PAGES) * 16384 + word_offset * 8) / 1024;
  endfunction

  // Seal point of a head's first page after a core reset or flush
  function automatic int first_seal_words(int head, int num_heads);
    return (RECORD_WORDS * (head + 1)) / num_heads;
  endfunction

  // ----------------------------------------------------------------
  // Record
  // ----------------------------------------------------------------

  class record;
    word_t       key;
    int          length;
    int          hint;
    logic [31:0] sequence_number;
    logic [7:0]  value [];
    bit          dead;
    logic [31:0] crc;

    function new();
      value = new[0];
    endfunction

    function int value_words();
      return (length + 7) / 8;
    endfunction

    function int words();
      return value_words() + 3;
    endfunction

    function int footprint();
      return 8 * words();
    endfunction

    function int units();
      return (footprint() + 63) / 64;
    endfunction

    function word_t header();
      word_t result;
      result = '0;
      result[12:0]  = length[12:0];
      result[17:16] = hint[1:0];
      result[24]    = 1'b1;
      result[63:32] = sequence_number;
      return result;
    endfunction

    function word_t value_word(int index);
      word_t result;
      result = '0;
      for (int byte_index = 0; byte_index < 8; byte_index++)
        if (8 * index + byte_index < length)
          result[8*byte_index +: 8] = value[8*index + byte_index];
      return result;
    endfunction

    // Word 0 to n+1 are covered by the CRC, word n+2 is the trailer
    function word_t body_word(int index);
      if (index == 0)
        return key;
      if (index == 1)
        return header();
      return value_word(index - 2);
    endfunction

    function logic [31:0] compute_crc();
      word_t body [$];
      for (int index = 0; index < words() - 1; index++)
        body.push_back(body_word(index));
      return crc_of_words(body);
    endfunction

    function word_t trailer();
      word_t result;
      result = '0;
      result[31:0] = crc;
      result[32]   = dead;
      return result;
    endfunction

    function word_t word_at(int index);
      if (index == words() - 1)
        return trailer();
      return body_word(index);
    endfunction

    function void seal();
      crc = compute_crc();
    endfunction

    function record copy();
      record result;
      result = new();
      result.key = key;
      result.length = length;
      result.hint = hint;
      result.sequence_number = sequence_number;
      result.value = new[value.size()](value);
      result.dead = dead;
      result.crc = crc;
      return result;
    endfunction

    // Header and value equal, trailer not compared
    function bit same_content(record other);
      if (other == null)
        return 0;
      if (key !== other.key || length != other.length || hint != other.hint)
        return 0;
      if (sequence_number !== other.sequence_number)
        return 0;
      for (int index = 0; index < value_words(); index++)
        if (value_word(index) !== other.value_word(index))
          return 0;
      return 1;
    endfunction

    function string describe();
      return $sformatf("key %016h length %0d hint %0d sequence %0d", key, length, hint, sequence_number);
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Page image
  // ----------------------------------------------------------------

  class page_image;
    beat_t beats [PAGE_BEATS];

    function new();
      foreach (beats[index])
        beats[index] = '0;
    endfunction

    function word_t get_word(int index);
      return beats[index / 4][64*(index % 4) +: 64];
    endfunction

    function void set_word(int index, word_t value);
      beats[index / 4][64*(index % 4) +: 64] = value;
    endfunction

    function logic [15:0] get_slot(int index);
      return beats[510 + index / 16][16*(index % 16) +: 16];
    endfunction

    function void set_slot(int index, logic [15:0] value);
      beats[510 + index / 16][16*(index % 16) +: 16] = value;
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Cost-benefit score
  // ----------------------------------------------------------------

  function automatic int benefit(int fraction);
    int result;
    result = (256 * (256 - fraction)) / (256 + fraction);
    return (result > 255) ? 255 : result;
  endfunction

  function automatic int score(int live_units, int seal_time, int timestamp);
    int fraction;
    int age;
    fraction = live_units[22] ? 255 : int'(live_units[21:14]);
    age = (timestamp - seal_time) & 16'hFFFF;
    if (age > 127)
      age = 127;
    return benefit(fraction) * age;
  endfunction

  // ----------------------------------------------------------------
  // Victim heap, 255 nodes in eight levels
  // ----------------------------------------------------------------

  class heap_model;
    int score_of   [1:255];
    int segment_of [1:255];
    int dropped;

    function new();
      clear();
    endfunction

    function void clear();
      for (int node = 1; node <= 255; node++) begin
        score_of[node] = 0;
        segment_of[node] = 0;
      end
      dropped = 0;
    endfunction

    function int count();
      int result;
      result = 0;
      for (int node = 1; node <= 255; node++)
        if (score_of[node] != 0)
          result++;
      return result;
    endfunction

    function bit subtree_has_empty(int node);
      if (node > 255)
        return 0;
      if (score_of[node] == 0)
        return 1;
      return subtree_has_empty(2 * node) || subtree_has_empty(2 * node + 1);
    endfunction

    function void swap_in(int node, ref int item_score, ref int item_segment);
      int held_score;
      int held_segment;
      held_score = score_of[node];
      held_segment = segment_of[node];
      score_of[node] = item_score;
      segment_of[node] = item_segment;
      item_score = held_score;
      item_segment = held_segment;
    endfunction

    function void push(int item_score, int item_segment);
      int node;
      bit full;
      if (item_score == 0)
        return;
      full = (count() == 255);
      node = 1;
      forever begin
        if (!full && score_of[node] == 0) begin
          score_of[node] = item_score;
          segment_of[node] = item_segment;
          return;
        end
        if (item_score > score_of[node])
          swap_in(node, item_score, item_segment);
        if (node >= 128) begin
          dropped++;
          return;
        end
        if (!full)
          node = subtree_has_empty(2 * node) ? 2 * node : 2 * node + 1;
        else
          node = (score_of[2 * node + 1] < score_of[2 * node]) ? 2 * node + 1 : 2 * node;
      end
    endfunction

    function bit pop(output int item_score, output int item_segment);
      int node;
      int left;
      int right;
      int chosen;
      item_score = score_of[1];
      item_segment = segment_of[1];
      if (item_score == 0)
        return 0;
      node = 1;
      while (node < 128) begin
        left = 2 * node;
        right = left + 1;
        if (score_of[left] == 0 && score_of[right] == 0)
          break;
        chosen = (score_of[right] > score_of[left]) ? right : left;
        score_of[node] = score_of[chosen];
        segment_of[node] = segment_of[chosen];
        node = chosen;
      end
      score_of[node] = 0;
      segment_of[node] = 0;
      return 1;
    endfunction
  endclass

endpackage
