// ----------------------------------------------------------------
// otaru_tb_pkg.sv  Scoreboard, memory and shared bench state
// ----------------------------------------------------------------

// Bench arithmetic mixes widths and timing on purpose
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off ZERODLY */
/* verilator lint_off SIDEEFFECT */

`timescale 1ns/1ps

package otaru_tb_pkg;

  import otaru_model::*;

  // ----------------------------------------------------------------
  // Run state and reporting
  // ----------------------------------------------------------------

  int unsigned core_cycle;
  int unsigned fab_cycle;
  int unsigned fail_count;
  int unsigned core_resets;
  int unsigned fab_resets;
  int          num_heads = 3;
  bit          verbose;

  function automatic void fail(string message);
    fail_count++;
    if (fail_count <= 40)
      $display("BENCH FAIL cycle %0d: %s", core_cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", core_cycle, message);
  endfunction

  // ----------------------------------------------------------------
  // Record CRC against published CRC-32C values
  // ----------------------------------------------------------------

  // Check values of RFC 3720 (B.4) and of the ASCII digits 1 to 9. The
  // counting bytes go through the word path, so the byte order of a word
  // is checked as well.
  function automatic void crc_self_check();
    string       digits;
    logic [7:0]  data [$];
    word_t       words [$];
    logic [31:0] result;

    digits = "123456789";
    for (int index = 0; index < digits.len(); index++)
      data.push_back(digits[index]);
    result = crc_of_bytes(data);
    if (result !== 32'hE306_9283)
      fail($sformatf("CRC-32C of \"123456789\" is %08h, expected e3069283", result));

    data.delete();
    repeat (32)
      data.push_back(8'h00);
    result = crc_of_bytes(data);
    if (result !== 32'h8A91_36AA)
      fail($sformatf("CRC-32C of 32 zero bytes is %08h, expected 8a9136aa", result));

    for (int word = 0; word < 4; word++)
      words.push_back({8'(8 * word + 7), 8'(8 * word + 6), 8'(8 * word + 5), 8'(8 * word + 4),
                       8'(8 * word + 3), 8'(8 * word + 2), 8'(8 * word + 1), 8'(8 * word)});
    result = crc_of_words(words);
    if (result !== 32'h46DD_794E)
      fail($sformatf("CRC-32C of bytes 00 to 1f is %08h, expected 46dd794e", result));
  endfunction

  // ----------------------------------------------------------------
  // Random streams
  // ----------------------------------------------------------------

  // Each process that draws owns a stream, seeded from +seed and its own
  // constant, so that its values do not depend on the order in which the
  // simulator runs the processes or on the simulator's own generator
  localparam int unsigned STREAM_HOST  = 32'h0000_0001;
  localparam int unsigned STREAM_SINKS = 32'h0000_0002;
  localparam int unsigned STREAM_AXI   = 32'h0000_0003;
  localparam int unsigned STREAM_SPARE = 32'h0000_0004;

  // SplitMix64
  class random_stream;
    local longint unsigned state;

    function new(int unsigned seed, int unsigned stream);
      state = mix({seed, stream});
    endfunction

    static function longint unsigned mix(longint unsigned value);
      value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
      return value ^ (value >> 31);
    endfunction

    function longint unsigned next64();
      state += 64'h9E37_79B9_7F4A_7C15;
      return mix(state);
    endfunction

    function int unsigned next();
      return 32'(next64() >> 32);
    endfunction

    // From min to max inclusive, either way round, as $urandom_range
    function int unsigned range(int unsigned max, int unsigned min = 0);
      int unsigned low;
      longint unsigned span;
      low = (min > max) ? max : min;
      span = ((min > max) ? 64'(min) : 64'(max)) - 64'(low) + 64'd1;
      return low + 32'(next64() % span);
    endfunction
  endclass

  // Read by each process for itself, so that none waits for another to seed.
  // Callers take it into a variable before new(), because Verilator 5.046
  // passes 0 for a function called in the arguments of new.
  function automatic int unsigned run_seed();
    int value;
    value = 1;
    void'($value$plusargs("seed=%d", value));
    return value;
  endfunction

  // Stream of the test process, which alone builds packets and records
  random_stream host_random;

  // ----------------------------------------------------------------
  // DRAM behind the AXI4 port, 32-byte lines
  // ----------------------------------------------------------------

  logic [255:0] dram [logic [34:0]];

  function automatic logic [255:0] dram_read(logic [39:0] address);
    if (dram.exists(address[39:5]))
      return dram[address[39:5]];
    return '0;
  endfunction

  function automatic void dram_set_bit(logic [39:0] line_address, int bit_index);
    logic [255:0] line;
    line = dram_read(line_address);
    line[bit_index] = 1'b1;
    dram[line_address[39:5]] = line;
  endfunction

  // AXI4 slave settings and injected faults
  int  axi_read_latency  = 2;
  int  axi_ready_percent = 100;
  int  axi_bad_rresp_at  = -1;
  int  axi_bad_rid_at    = -1;
  int  axi_bad_rlast_at  = -1;
  int  axi_bad_bresp_at  = -1;
  int  axi_read_beats;
  int  axi_write_beats;
  int  axi_read_bursts;
  int  axi_write_bursts;
  logic [39:0] map_base_for_pack;

  // Read bursts in fault. Burst number axi_short_burst_at (as counted in
  // axi_read_bursts) ends with rlast on beat axi_short_burst_beat. Once
  // armed, the next burst from axi_error_burst_address gets SLVERR and zero
  // data on all 16 beats.
  int          axi_short_burst_at    = -1;
  int          axi_short_burst_beat  = 15;
  logic [39:0] axi_error_burst_address;
  bit          axi_error_burst_armed;
  int          axi_faulted_bursts;


  // ----------------------------------------------------------------
  // Scoreboard entries
  // ----------------------------------------------------------------

  class put_entry;
    record       rec;
    int          accept_cycle;
    int          accept_index;
    int          head;
    int          update_cycle = -1;
  endclass

  class update_entry;
    word_t       key;
    logic [31:0] new_location;
    logic [31:0] old_location;
    record       expected;
    int          cycle;
    bit          relocation;
  endclass

  class victim_entry;
    record       rec;
    logic [31:0] where;
    int          offset;
    bit          map_bit;
    bit          corrupt;
    bit          relocated;
    bit          cancelled;
    bit          skipped;
    int          header_beat;
    int          header_cycle = -1;
    logic [31:0] new_location;
  endclass

  class segment_state;
    int          last_page = -1;
    int          head = -1;
    word_t       carry_words [$];
    int          carry_total;
    logic [31:0] carry_location;
    bit          carry_dead;
    bit          carry_open;
  endclass

  class readback_entry;
    int          register_address;
    word_t       value;
    word_t       mask;
  endclass

  class error_entry;
    int          kind;
    int          segment;
    int          page;
  endclass

  // ----------------------------------------------------------------
  // Put stream packets
  // ----------------------------------------------------------------

  class packet;
    int          opcode;
    beat_t       data [$];
    logic [31:0] keep [$];
    bit          last [$];
    int          gap;
    record       rec;
    int          register_address;
    word_t       value;
    word_t       expect_value;
    word_t       expect_mask;
    bit          expect_set;
    int          segment;
    int          units;
    int          seal_time;
    int          pages;
    bit          abort;
    bit          malformed;
    bit          unknown;
    int          accept_cycle = -1;
    // The host holds tvalid low for stall_cycles cycles before beat stall_beat
    int          stall_beat = -1;
    int          stall_cycles;
  endclass

  function automatic beat_t random_beat();
    beat_t result;
    for (int index = 0; index < 8; index++)
      result[32*index +: 32] = host_random.next();
    return result;
  endfunction

  // Unnamed bits of a first beat carry noise, because the block must ignore them
  function automatic packet control_packet(int opcode);
    packet result;
    beat_t first;
    result = new();
    result.opcode = opcode;
    first = random_beat();
    first[7:0] = opcode[7:0];
    result.data.push_back(first);
    result.keep.push_back('1);
    result.last.push_back(1);
    return result;
  endfunction

  function automatic packet write_packet(int register_address, word_t value);
    packet result;
    result = control_packet(OP_WRITE);
    result.register_address = register_address;
    result.value = value;
    result.data[0][15:8] = register_address[7:0];
    result.data[0][127:64] = value;
    return result;
  endfunction

  function automatic packet read_packet(int register_address);
    packet result;
    result = control_packet(OP_READ);
    result.register_address = register_address;
    result.data[0][15:8] = register_address[7:0];
    return result;
  endfunction

  function automatic packet grant_packet(int segment);
    packet result;
    result = control_packet(OP_GRANT);
    result.segment = segment;
    result.data[0][28:16] = segment[12:0];
    return result;
  endfunction

  function automatic packet release_packet(int segment, int units);
    packet result;
    result = control_packet(OP_RELEASE);
    result.segment = segment;
    result.units = units;
    result.data[0][28:16] = segment[12:0];
    result.data[0][54:32] = units[22:0];
    return result;
  endfunction

  function automatic packet answer_packet(bit abort);
    packet result;
    result = control_packet(OP_ANSWER);
    result.abort = abort;
    result.data[0][8] = abort;
    return result;
  endfunction

  function automatic packet victim_end_packet(int segment, int pages);
    packet result;
    result = control_packet(OP_VICTIM_END);
    result.segment = segment;
    result.pages = pages;
    result.data[0][28:16] = segment[12:0];
    result.data[0][46:32] = pages[14:0];
    return result;
  endfunction

  function automatic packet load_packet(int segment, int units, int seal_time);
    packet result;
    result = control_packet(OP_LOAD);
    result.segment = segment;
    result.units = units;
    result.seal_time = seal_time;
    result.data[0][28:16] = segment[12:0];
    result.data[0][54:32] = units[22:0];
    result.data[0][79:64] = seal_time[15:0];
    return result;
  endfunction

  function automatic record random_record(word_t key, int hint, int length);
    record result;
    result = new();
    result.key = key;
    result.hint = hint;
    result.length = length;
    result.value = new[length];
    foreach (result.value[index])
      result.value[index] = 8'(host_random.next());
    return result;
  endfunction

  // Put record; keep_holes clears random tkeep bits, which must store zeros
  function automatic packet put_packet(record rec, bit keep_holes = 0);
    packet result;
    beat_t first;
    beat_t beat;
    logic [31:0] keep;
    int beats;
    result = new();
    result.opcode = OP_PUT;
    result.rec = rec;
    first = random_beat();
    first[7:0] = OP_PUT;
    first[9:8] = rec.hint[1:0];
    first[28:16] = rec.length[12:0];
    first[127:64] = rec.key;
    beats = (rec.length + 31) / 32;
    result.data.push_back(first);
    result.keep.push_back('1);
    result.last.push_back(beats == 0);
    for (int index = 0; index < beats; index++) begin
      beat = random_beat();
      keep = keep_holes ? host_random.next() | host_random.next() : '1;
      for (int byte_index = 0; byte_index < 32; byte_index++)
        if (32 * index + byte_index < rec.length) begin
          if (!keep[byte_index])
            rec.value[32*index + byte_index] = 8'h00;
          beat[8*byte_index +: 8] = rec.value[32*index + byte_index];
        end
      result.data.push_back(beat);
      result.keep.push_back(keep);
      result.last.push_back(index == beats - 1);
    end
    return result;
  endfunction

  // ----------------------------------------------------------------
  // Victim pages
  // ----------------------------------------------------------------

  class vic_page;
    logic [26:0] address;
    logic [9:0]  carried;
    page_image   image;
    int          beats = PAGE_BEATS;
  endclass

  // Packs records into pages from first_page on, as a head would
  function automatic void pack_victim(int segment, int first_page, record records [$], bit map_bits [$],
                                      bit corrupt [$], ref vic_page pages [$], ref victim_entry entries [$]);
    int cursor;
    int page;
    int offset;
    int slot;
    int slots_used [int];
    victim_entry entry;
    record rec;
    logic [39:0] line_address;
    int bit_index;

    cursor = 0;
    foreach (records[number]) begin
      rec = records[number];
      rec.seal();
      page = cursor / RECORD_WORDS;
      if (!slots_used.exists(page))
        slots_used[page] = 0;
      if (slots_used[page] == SLOTS || cursor % RECORD_WORDS == RECORD_WORDS - 1) begin
        page++;
        cursor = page * RECORD_WORDS;
        slots_used[page] = 0;
      end
      offset = cursor % RECORD_WORDS;
      slot = slots_used[page];
      slots_used[page]++;

      entry = new();
      entry.rec = rec;
      entry.where = location(segment, first_page + page, slot);
      entry.offset = offset;
      entry.map_bit = map_bits[number];
      entry.corrupt = corrupt[number] && rec.length > 0;
      entry.header_beat = ((offset + 1) % RECORD_WORDS) / 4 + ((offset + 1 >= RECORD_WORDS) ? PAGE_BEATS : 0);
      victim_page(segment, first_page, page, pages).image.set_slot(slot, {1'b1, rec.dead, 3'b000, 11'(offset)});
      if (entry.map_bit) begin
        bit_index = granule(first_page + page, offset);
        line_address = map_base_for_pack + 40'((segment * 2 + (first_page + page) / HALF_PAGES) * MAP_HALF_BYTES)
                       + 40'((bit_index / 256) * 32);
        dram_set_bit(line_address, bit_index % 256);
      end

      // Flip a value bit after the CRC was taken, and keep the flipped copy
      if (entry.corrupt)
        rec.value[0] ^= 8'h01;
      for (int index = 0; index < rec.words(); index++)
        victim_page(segment, first_page, (cursor + index) / RECORD_WORDS, pages).image.set_word(
          (cursor + index) % RECORD_WORDS, rec.word_at(index));

      // Tail carried into the next page
      if ((cursor + rec.words() - 1) / RECORD_WORDS > page)
        victim_page(segment, first_page, page + 1, pages).carried = 10'(cursor + rec.words() - (page + 1) * RECORD_WORDS);
      entries.push_back(entry);
      cursor += rec.words();
    end

    // Records share a granule's bit, so liveness is read back from the map
    foreach (entries[number]) begin
      page = location_page(entries[number].where);
      bit_index = granule(page, entries[number].offset);
      line_address = map_base_for_pack + 40'((segment * 2 + page / HALF_PAGES) * MAP_HALF_BYTES)
                     + 40'((bit_index / 256) * 32);
      entries[number].map_bit = dram_read(line_address)[bit_index % 256];
    end
  endfunction

  function automatic vic_page victim_page(int segment, int first_page, int page, ref vic_page pages [$]);
    vic_page result;
    while (pages.size() <= page) begin
      result = new();
      result.image = new();
      result.address = page_address(segment, first_page + pages.size());
      result.carried = '0;
      pages.push_back(result);
    end
    return pages[page];
  endfunction

  // ----------------------------------------------------------------
  // Scoreboard
  // ----------------------------------------------------------------

  class scoreboard;

    // Host puts in acceptance order and per key
    put_entry     host_expect [$];
    put_entry     newest [word_t];
    put_entry     outstanding [word_t][$];
    int           accept_index;
    logic [31:0]  next_sequence;
    int           flush_marks [$];

    // Index model and placed records
    logic [31:0]  index [word_t];
    record        index_value [word_t];
    record        placed [logic [31:0]];
    bit           placed_dead [logic [31:0]];
    int           placed_accept [logic [31:0]];
    bit           updated [logic [31:0]];
    update_entry  pending [logic [31:0]];
    segment_state segments [int];
    int           granted [int];
    int           grants_sent;
    int           segments_seen;
    bit           first_page [int];
    int           last_host_index [int];
    int           pages_left;
    int           updates_seen;
    int           relocations_seen;
    int           page_first_cycles [$];

    // Registers and counters
    word_t        shadow [int];
    readback_entry readbacks [$];
    word_t        last_readback;
    int           readbacks_seen;
    int           unknown_count;
    int           malformed_count;
    int           overflow_count;
    int           notice_count [int];
    error_entry   expected_errors [$];
    bit           idle_seal_used;
    bit           early_seal_excused;

    // Victim
    int           expected_victims [$];
    int           expected_scores [$];
    int           victim_segment = -1;
    bit           victim_active;
    int           victim_pages_taken;
    int           victim_half_mask;
    int           victims_done;
    int           victim_messages;
    int           victim_start_cycle;
    int           victim_done_cycle;
    victim_entry  victim_records [logic [31:0]];
    victim_entry  victim_by_beat [int][$];
    update_entry  victim_updates [$];
    int           victim_last_beat_cycle;
    int           aborted_segments [int];

    function new();
      clear_epoch();
    endfunction

    // ----------------------------------------------------------------
    // Core reset: unsent frames and their updates are void
    // ----------------------------------------------------------------

    function void clear_epoch();
      host_expect.delete();
      newest.delete();
      outstanding.delete();
      next_sequence = 0;
      flush_marks.delete();
      index.delete();
      index_value.delete();
      placed.delete();
      placed_dead.delete();
      placed_accept.delete();
      updated.delete();
      pending.delete();
      segments.delete();
      granted.delete();
      first_page.delete();
      last_host_index.delete();
      shadow.delete();
      readbacks.delete();
      unknown_count = 0;
      malformed_count = 0;
      overflow_count = 0;
      notice_count.delete();
      expected_errors.delete();
      idle_seal_used = 0;
      expected_victims.delete();
      expected_scores.delete();
      victim_segment = -1;
      victim_active = 0;
      victim_records.delete();
      victim_by_beat.delete();
      victim_updates.delete();
      aborted_segments.delete();
      for (int head = 0; head < num_heads; head++)
        first_page[head] = 1;
    endfunction

    // ----------------------------------------------------------------
    // Put stream acceptance
    // ----------------------------------------------------------------

    function void put_accepted(record rec);
      put_entry entry;
      entry = new();
      rec.sequence_number = next_sequence;
      next_sequence++;
      entry.rec = rec;
      entry.accept_cycle = core_cycle;
      entry.accept_index = ++accept_index;
      entry.head = rec.hint % num_heads;
      host_expect.push_back(entry);
      newest[rec.key] = entry;
      outstanding[rec.key].push_back(entry);
    endfunction

    function word_t register_mask(int register_address);
      case (register_address)
        REG_CONTROL:   return 64'h1;
        REG_IDLE_SEAL: return 64'hF_FFFF;
        REG_TICK:      return 64'hFF_FFFF;
        REG_MAP_BASE:  return 64'hFF_FFFF_C000;
        REG_SEQUENCE:  return 64'hFFFF_FFFF;
        REG_REBUILD:   return 64'hFFFF;
        REG_TIME:      return 64'hFFFF;
        default:       return 64'h0;
      endcase
    endfunction

    function void register_written(int register_address, word_t value);
      word_t stored;
      stored = value & register_mask(register_address);
      if (register_address == REG_TIME && stored == 0)
        stored = 1;
      shadow[register_address] = stored;
      if (register_address == REG_SEQUENCE)
        next_sequence = stored[31:0];
      if (register_address == REG_IDLE_SEAL && stored != 0)
        idle_seal_used = 1;
    endfunction

    function word_t register_value(int register_address);
      if (register_address == REG_SEQUENCE)
        return word_t'(next_sequence);
      if (shadow.exists(register_address))
        return shadow[register_address];
      return register_address == REG_TIME ? 64'h0 : 64'h0;
    endfunction

    function word_t map_base();
      return register_value(REG_MAP_BASE);
    endfunction

    // Expect a readback; a zero mask leaves the value to the test
    function void expect_readback(int register_address, word_t value, word_t mask);
      readback_entry entry;
      entry = new();
      entry.register_address = register_address;
      entry.value = value;
      entry.mask = mask;
      readbacks.push_back(entry);
    endfunction

    function void flush_accepted();
      flush_marks.push_back(accept_index);
    endfunction

    function void grant_accepted(int segment);
      if (granted.exists(segment))
        fail($sformatf("bench granted segment %0d twice", segment));
      granted[segment] = core_resets;
      grants_sent++;
    endfunction

    // ----------------------------------------------------------------
    // Index stream
    // ----------------------------------------------------------------

    function void idx_message(logic [127:0] data, logic [1:0] kind);
      case (kind)
        MSG_UPDATE: update_message(data[63:0], data[95:64], data[127:96]);
        MSG_VICTIM: victim_message(int'(data[12:0]), int'(data[30:16]));
        MSG_DONE:   done_message(int'(data[12:0]), int'(data[46:32]));
        MSG_NOTICE: notice_message(int'(data[7:0]), int'(data[28:16]), int'(data[45:32]), data[127:64]);
        default:    fail("index message of unknown type");
      endcase
    endfunction

    function void update_message(word_t key, logic [31:0] new_location, logic [31:0] old_location);
      update_entry update;
      put_entry entry;
      victim_entry victim;
      int segment;
      updates_seen++;
      update = new();
      update.key = key;
      update.new_location = new_location;
      update.old_location = old_location;
      update.cycle = core_cycle;
      segment = location_segment(new_location);
      if (new_location == HOST_OLD)
        fail("update names location 0xFFFFFFFF");
      if (updated.exists(new_location))
        fail($sformatf("location %08h named by two updates", new_location));
      updated[new_location] = 1;
      if (!granted.exists(segment))
        fail($sformatf("update names segment %0d, which was not granted since reset", segment));

      // Host update: acceptance order across heads
      if (old_location == HOST_OLD) begin
        if (host_expect.size() == 0) begin
          fail($sformatf("host update for key %016h with no put outstanding", key));
          return;
        end
        entry = host_expect.pop_front();
        if (entry.rec.key !== key) begin
          fail($sformatf("host update for key %016h, expected key %016h (sequence %0d) next", key, entry.rec.key, entry.rec.sequence_number));
          return;
        end
        entry.update_cycle = core_cycle;
        update.expected = entry.rec;
        placed_accept[new_location] = entry.accept_index;
        if (outstanding.exists(key))
          foreach (outstanding[key][position])
            if (outstanding[key][position] == entry) begin
              outstanding[key].delete(position);
              break;
            end
        index[key] = new_location;
        index_value[key] = entry.rec;
      end else begin
        // Relocation update
        relocations_seen++;
        update.relocation = 1;
        if (!victim_records.exists(old_location)) begin
          fail($sformatf("relocation update for key %016h from %08h, which holds no victim record", key, old_location));
          return;
        end
        victim = victim_records[old_location];
        if ((!victim_active || location_segment(old_location) != victim_segment)
            && !aborted_segments.exists(location_segment(old_location)))
          fail($sformatf("relocation update from %08h outside a victim in progress", old_location));
        if (victim.rec.key !== key)
          fail($sformatf("relocation update key %016h, victim record at %08h has key %016h", key, old_location, victim.rec.key));
        if (!victim.map_bit)
          fail($sformatf("record at %08h relocated although its map bit is clear", old_location));
        if (victim.corrupt)
          fail($sformatf("record at %08h relocated although its CRC fails", old_location));
        if (victim.rec.dead)
          fail($sformatf("record at %08h relocated although its dead bit is set", old_location));
        if (victim.relocated)
          fail($sformatf("record at %08h relocated twice", old_location));
        hazard_check(victim);
        victim.relocated = 1;
        victim.new_location = new_location;
        update.expected = victim.rec;
        victim_updates.push_back(update);
        if (index.exists(key) && index[key] == old_location) begin
          index[key] = new_location;
          index_value[key] = victim.rec;
        end
      end

      if (placed.exists(new_location))
        check_update(update);
      else
        pending[new_location] = update;
    endfunction

    // A put accepted three cycles before the header beat keeps its key in the table until its update leaves
    function void hazard_check(victim_entry victim);
      if (victim.header_cycle < 0 || !outstanding.exists(victim.rec.key))
        return;
      foreach (outstanding[victim.rec.key][position])
        if (outstanding[victim.rec.key][position].accept_cycle + 3 <= victim.header_cycle)
          fail($sformatf("record at %08h relocated while a put of key %016h accepted at cycle %0d was in the hazard table",
                         victim.where, victim.rec.key, outstanding[victim.rec.key][position].accept_cycle));
    endfunction

    function void check_update(update_entry update);
      record found;
      found = placed[update.new_location];
      if (placed_dead[update.new_location])
        fail($sformatf("update names %08h, a slot marked dead", update.new_location));
      if (found.key !== update.key)
        fail($sformatf("update for key %016h names %08h, which holds key %016h", update.key, update.new_location, found.key));
      else if (!found.same_content(update.expected))
        fail($sformatf("record at %08h is [%s], expected [%s]", update.new_location, found.describe(), update.expected.describe()));
    endfunction

    function void victim_message(int segment, int value);
      int expected_segment;
      int expected_score;
      victim_messages++;
      note($sformatf("victim segment %0d score %0d", segment, value));
      if (victim_active)
        fail($sformatf("victim %0d announced while victim %0d is in progress", segment, victim_segment));
      if (expected_victims.size() == 0) begin
        fail($sformatf("unexpected victim segment %0d score %0d", segment, value));
      end else begin
        expected_segment = expected_victims.pop_front();
        expected_score = expected_scores.pop_front();
        if (segment != expected_segment || value != expected_score)
          fail($sformatf("victim segment %0d score %0d, expected segment %0d score %0d", segment, value, expected_segment, expected_score));

        // Resynchronise after a skipped victim, so that one fault is reported once
        if (segment != expected_segment)
          foreach (expected_victims[position])
            if (expected_victims[position] == segment) begin
              for (int drop = 0; drop <= position; drop++) begin
                void'(expected_victims.pop_front());
                void'(expected_scores.pop_front());
              end
              break;
            end
      end
      victim_segment = segment;
      victim_active = 1;
      victim_pages_taken = 0;
      victim_half_mask = 0;
      victim_start_cycle = core_cycle;
      victim_updates.delete();
    endfunction

    // Victim done follows the pages and updates of its records
    function void done_message(int segment, int pages);
      logic [39:0] base;
      victims_done++;
      victim_done_cycle = core_cycle;
      note($sformatf("victim done segment %0d pages %0d", segment, pages));
      if (!victim_active || segment != victim_segment) begin
        fail($sformatf("victim done for segment %0d, no such victim in progress", segment));
        return;
      end
      if (pages != victim_pages_taken)
        fail($sformatf("victim done reports %0d pages, %0d were taken", pages, victim_pages_taken));
      foreach (victim_updates[position])
        if (pending.exists(victim_updates[position].new_location))
          fail($sformatf("victim done before the page of relocated record %08h left", victim_updates[position].new_location));
      foreach (segments[number])
        if (segments[number].carry_open && victim_relocated_at(segments[number].carry_location))
          fail($sformatf("victim done while relocated record %08h is only partly sent", segments[number].carry_location));
      foreach (victim_records[where]) begin
        victim_entry victim;
        victim = victim_records[where];
        if (location_segment(where) != segment)
          continue;
        if (!victim.map_bit || victim.corrupt || victim.rec.dead || victim.skipped)
          continue;
        if (victim.relocated)
          continue;
        if (index.exists(victim.rec.key) && index[victim.rec.key] == where && !newer_put_pending(victim.rec.key))
          fail($sformatf("victim done, live record %08h (key %016h) neither relocated nor overwritten", where, victim.rec.key));
      end
      for (int half = 0; half < 2; half++) begin
        if (!victim_half_mask[half])
          continue;
        base = map_base() + 40'((segment * 2 + half) * MAP_HALF_BYTES);
        for (int line = 0; line < MAP_HALF_LINES; line++)
          if (dram_read(base + 40'(line * 32)) != '0) begin
            fail($sformatf("victim done before map line %0d of half %0d was cleared", line, half));
            break;
          end
      end
      victim_active = 0;
    endfunction

    // Abort ends the victim without victim done; the segment stays sealed
    function void abort_victim();
      aborted_segments[victim_segment] = 1;
      victim_active = 0;
    endfunction

    function void skip_page(int segment, int page);
      foreach (victim_records[where])
        if (location_segment(where) == segment && location_page(where) == page)
          victim_records[where].skipped = 1;
    endfunction

    function victim_entry victim_at(int segment, int page, int slot);
      if (victim_records.exists(location(segment, page, slot)))
        return victim_records[location(segment, page, slot)];
      return null;
    endfunction

    function bit victim_relocated_at(logic [31:0] where);
      foreach (victim_updates[position])
        if (victim_updates[position].new_location == where)
          return 1;
      return 0;
    endfunction

    function bit newer_put_pending(word_t key);
      return outstanding.exists(key) && outstanding[key].size() != 0;
    endfunction

    function void notice_message(int kind, int segment, int page, word_t value);
      readback_entry entry;
      error_entry error;
      if (!notice_count.exists(kind))
        notice_count[kind] = 0;
      notice_count[kind]++;
      case (kind)
        NOTE_READBACK: begin
          readbacks_seen++;
          last_readback = value;
          if (readbacks.size() == 0) begin
            fail("readback notice with no register read outstanding");
            return;
          end
          entry = readbacks.pop_front();
          if ((value & entry.mask) !== (entry.value & entry.mask))
            fail($sformatf("register %02h reads %016h, expected %016h under mask %016h", entry.register_address, value, entry.value, entry.mask));
        end
        NOTE_CRC, NOTE_TRUNCATED, NOTE_ORDER, NOTE_FRAMING, NOTE_AXI: begin
          note($sformatf("notice %02h segment %0d page %0d", kind, segment, page));
          if (expected_errors.size() == 0) begin
            fail($sformatf("unexpected victim error notice %02h segment %0d page %0d", kind, segment, page));
            return;
          end
          error = expected_errors.pop_front();
          if (error.kind != kind)
            fail($sformatf("victim error notice %02h, expected %02h", kind, error.kind));
          else if (kind != NOTE_AXI && (segment != error.segment || page != error.page))
            fail($sformatf("notice %02h names segment %0d page %0d, expected segment %0d page %0d", kind, segment, page, error.segment, error.page));
        end
        NOTE_LOW_WATER, NOTE_EXHAUSTED: note($sformatf("notice %02h", kind));
        NOTE_OVERFLOW: begin
          note("grant overflow notice");
          if (grants_sent - segments_seen < 9)
            fail($sformatf("grant overflow notice with at most %0d grants held", grants_sent - segments_seen - 1));
        end
        default: fail($sformatf("notice of unknown kind %02h", kind));
      endcase
    endfunction

    function void expect_error(int kind, int segment, int page);
      error_entry error;
      error = new();
      error.kind = kind;
      error.segment = segment;
      error.page = page;
      expected_errors.push_back(error);
    endfunction

    function int notices(int kind);
      return notice_count.exists(kind) ? notice_count[kind] : 0;
    endfunction

    // ----------------------------------------------------------------
    // Page stream
    // ----------------------------------------------------------------

    function void page_left(logic [36:0] user, page_image image, int first_cycle);
      segment_state state;
      int segment;
      int page;
      int carried;
      int tail;
      int used;
      int position;
      int fill;
      int head;
      int last_start;
      int min_index;
      int max_index;
      bit has_relocated;
      logic [15:0] entry;
      word_t partial [$];
      int total;
      logic [31:0] start_location;
      bit start_dead;

      pages_left++;
      page_first_cycles.push_back(first_cycle);
      segment = int'(user[26:14]);
      page = int'(user[13:0]);
      carried = int'(user[36:27]);
      if (!granted.exists(segment))
        fail($sformatf("page %0d of segment %0d left, segment not granted since reset", page, segment));
      if (!segments.exists(segment)) begin
        segments[segment] = new();
        segments_seen++;
      end
      state = segments[segment];
      if (page != state.last_page + 1)
        fail($sformatf("page %0d of segment %0d follows page %0d", page, segment, state.last_page));
      state.last_page = page;
      head = state.head;
      min_index = 1 << 30;
      max_index = -1;
      has_relocated = 0;

      // Slot table
      used = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        entry = image.get_slot(slot);
        if (entry[15]) begin
          if (slot != used)
            fail($sformatf("page %0d/%0d slot %0d used after an unused slot", segment, page, slot));
          used = slot + 1;
          if (entry[13:11] != 0)
            fail($sformatf("page %0d/%0d slot %0d has bits 13:11 set", segment, page, slot));
        end else if (entry != 0) begin
          fail($sformatf("page %0d/%0d unused slot %0d is %04h", segment, page, slot, entry));
        end
      end
      if (used > ((segment == 8191 && page == 16383) ? 31 : 32))
        fail($sformatf("page %0d/%0d holds %0d records", segment, page, used));

      // Carried words, from the record left open by the previous page
      tail = 0;
      if (state.carry_open && state.carry_total > state.carry_words.size())
        tail = state.carry_total - state.carry_words.size();
      if (tail > RECORD_WORDS)
        tail = RECORD_WORDS;
      if (carried != tail && state.carry_open)
        fail($sformatf("page %0d/%0d page_tuser carries %0d words, the tail of record %08h at its start is %0d words",
                       segment, page, carried, state.carry_location, tail));
      else if (carried != tail)
        fail($sformatf("page %0d/%0d page_tuser carries %0d words, no record continues into it", segment, page, carried));

      // Tail of a record from the previous page
      position = 0;
      if (state.carry_open) begin
        while (state.carry_words.size() < state.carry_total && position < RECORD_WORDS) begin
          state.carry_words.push_back(image.get_word(position));
          position++;
          if (state.carry_words.size() == 2)
            state.carry_total = record_total(state.carry_words[1]);
        end
        if (state.carry_words.size() < state.carry_total)
          fail($sformatf("record %08h does not end in the page after its start", state.carry_location));
        finish_record(state, state.carry_location, state.carry_words, state.carry_dead, segment, page);
        state.carry_open = 0;
      end

      // Records that start here
      last_start = position;
      for (int slot = 0; slot < used; slot++) begin
        entry = image.get_slot(slot);
        if (int'(entry[10:0]) != position) begin
          fail($sformatf("page %0d/%0d slot %0d offset %0d, records end at word %0d", segment, page, slot, entry[10:0], position));
          position = int'(entry[10:0]);
        end
        if (position >= RECORD_WORDS - 1) begin
          fail($sformatf("page %0d/%0d slot %0d starts past word 2038", segment, page, slot));
          break;
        end
        start_location = location(segment, page, slot);
        start_dead = entry[14];
        last_start = position;
        partial.delete();
        total = 3;
        while (partial.size() < total && position < RECORD_WORDS) begin
          partial.push_back(image.get_word(position));
          position++;
          if (partial.size() == 2)
            total = record_total(partial[1]);
        end
        if (partial.size() < total) begin
          if (slot != used - 1)
            fail($sformatf("page %0d/%0d slot %0d runs past the page but is not the last", segment, page, slot));
          if (page == SEGMENT_PAGES - 1)
            fail($sformatf("record %08h crosses the end of segment %0d", start_location, segment));
          state.carry_open = 1;
          state.carry_words = partial;
          state.carry_total = total;
          state.carry_location = start_location;
          state.carry_dead = start_dead;
        end else begin
          finish_record(state, start_location, partial, start_dead, segment, page);
        end
      end
      fill = position;

      // Padding
      for (int word = fill; word < RECORD_WORDS; word++)
        if (image.get_word(word) != 0) begin
          fail($sformatf("page %0d/%0d word %0d past the last record is %016h", segment, page, word, image.get_word(word)));
          break;
        end
      if (used == 0 && fill == 0)
        fail($sformatf("page %0d/%0d holds no record data", segment, page));

      // Seal point
      for (int slot = 0; slot < used; slot++) begin
        start_location = location(segment, page, slot);
        if (placed_accept.exists(start_location)) begin
          if (placed_accept[start_location] < min_index)
            min_index = placed_accept[start_location];
          if (placed_accept[start_location] > max_index)
            max_index = placed_accept[start_location];
        end else begin
          has_relocated = 1;
        end
      end
      check_seal(state, segment, page, used, fill, last_start, min_index, max_index, has_relocated);

      // Updates waiting for this page
      for (int slot = 0; slot < used; slot++) begin
        start_location = location(segment, page, slot);
        if (pending.exists(start_location) && placed.exists(start_location)) begin
          check_update(pending[start_location]);
          pending.delete(start_location);
        end
      end
      if (state.carry_open == 0 && page > 0) begin
        logic [31:0] previous;
        for (int slot = 0; slot < SLOTS; slot++) begin
          previous = location(segment, page - 1, slot);
          if (pending.exists(previous) && placed.exists(previous)) begin
            check_update(pending[previous]);
            pending.delete(previous);
          end
        end
      end
    endfunction

    function int record_total(word_t header);
      int length;
      length = int'(header[12:0]);
      return (length + 7) / 8 + 3;
    endfunction

    function void finish_record(segment_state state, logic [31:0] where, word_t words [$], bit slot_dead, int segment, int page);
      record rec;
      word_t header;
      word_t trailer;
      int head;
      header = words[1];
      trailer = words[words.size() - 1];
      rec = new();
      rec.key = words[0];
      rec.length = int'(header[12:0]);
      rec.hint = int'(header[17:16]);
      rec.sequence_number = header[63:32];
      rec.value = new[rec.length];
      for (int index = 0; index < rec.length; index++)
        rec.value[index] = words[2 + index / 8][8*(index % 8) +: 8];
      rec.crc = trailer[31:0];
      rec.dead = trailer[32];
      if (rec.length > MAX_LENGTH)
        fail($sformatf("record %08h has length %0d", where, rec.length));
      if (header[15:13] != 0 || header[23:18] != 0 || header[31:25] != 0)
        fail($sformatf("record %08h header %016h has reserved bits set", where, header));
      if (header[24] !== 1'b1)
        fail($sformatf("record %08h header %016h lacks the marker bit", where, header));
      if (rec.length % 8 != 0 && (words[1 + rec.value_words()] >> (8 * (rec.length % 8))) != 0)
        fail($sformatf("record %08h value not zero past its length", where));
      if (trailer[63:33] != 0)
        fail($sformatf("record %08h trailer %016h has reserved bits set", where, trailer));
      if (rec.dead != slot_dead)
        fail($sformatf("record %08h dead bit %0d, slot says %0d", where, rec.dead, slot_dead));
      if (rec.crc !== rec.compute_crc())
        fail($sformatf("record %08h CRC %08h, expected %08h", where, rec.crc, rec.compute_crc()));
      head = rec.hint % num_heads;
      if (state.head < 0)
        state.head = head;
      else if (state.head != head)
        fail($sformatf("record %08h with hint %0d in segment %0d of head %0d", where, rec.hint, segment, state.head));
      placed[where] = rec;
      placed_dead[where] = slot_dead;
      if (pending.exists(where)) begin
        check_update(pending[where]);
        pending.delete(where);
      end
    endfunction

    // A page short of 2040 words needs a cause
    function void check_seal(segment_state state, int segment, int page, int used, int fill, int last_start,
                             int min_index, int max_index, bit has_relocated);
      int head;
      int seal_words;
      bit full;
      bit cause;
      bit first;
      head = state.head;
      if (head < 0)
        return;
      seal_words = first_seal_words(head, num_heads);
      full = state.carry_open || fill >= RECORD_WORDS - 1;
      cause = full || used >= ((segment == 8191 && page == 16383) ? 31 : 32) || idle_seal_used || early_seal_excused;
      foreach (flush_marks[position])
        if (flush_marks[position] >= max_index)
          cause = 1;
      first = 0;
      if (!has_relocated && max_index >= 0) begin
        foreach (flush_marks[position])
          if (flush_marks[position] >= min_index && flush_marks[position] < max_index)
            fail($sformatf("page %0d/%0d holds records from both sides of a flush", segment, page));
        first = first_page[head];
        if (last_host_index.exists(head))
          foreach (flush_marks[position])
            if (flush_marks[position] >= last_host_index[head] && flush_marks[position] < min_index)
              first = 1;
        last_host_index[head] = max_index;
      end
      if (first && !idle_seal_used && !early_seal_excused) begin
        if (fill >= seal_words && last_start >= seal_words)
          fail($sformatf("first page %0d/%0d of head %0d not sealed at word %0d (fill %0d)", segment, page, head, seal_words, fill));
        if (fill >= seal_words)
          cause = 1;
      end
      first_page[head] = 0;
      if (!cause && !victim_active && victim_pages_taken == 0)
        fail($sformatf("page %0d/%0d of head %0d sealed at word %0d with %0d records and no cause", segment, page, head, fill, used));
    endfunction

    // ----------------------------------------------------------------
    // Victim records sent by the bench
    // ----------------------------------------------------------------

    function void add_victim_record(victim_entry victim);
      victim_records[victim.where] = victim;
      victim_by_beat[location_page(victim.where) * PAGE_BEATS + victim.header_beat].push_back(victim);
      if (victim.map_bit && !victim.rec.dead) begin
        index[victim.rec.key] = victim.where;
        index_value[victim.rec.key] = victim.rec;
      end
    endfunction

    function void victim_beat(int page, int beat, bit last);
      int tag;
      tag = page * PAGE_BEATS + beat;
      if (victim_by_beat.exists(tag))
        foreach (victim_by_beat[tag][position])
          victim_by_beat[tag][position].header_cycle = core_cycle;
      victim_half_mask[page / HALF_PAGES] = 1;
      if (last) begin
        victim_pages_taken++;
        victim_last_beat_cycle = core_cycle;
      end
    endfunction

    // ----------------------------------------------------------------
    // End of run
    // ----------------------------------------------------------------

    function void finish();
      if (host_expect.size() != 0)
        fail($sformatf("%0d accepted puts got no update, first key %016h", host_expect.size(), host_expect[0].rec.key));
      foreach (pending[where])
        fail($sformatf("update for %08h names a page that never left", where));
      foreach (segments[number])
        if (segments[number].carry_open)
          fail($sformatf("record %08h never completed", segments[number].carry_location));
      foreach (placed[where])
        if (!placed_dead[where] && !updated.exists(where))
          fail($sformatf("record %08h left on page_ with no update", where));
      foreach (readbacks[position])
        fail($sformatf("register %02h read got no readback", readbacks[position].register_address));
      foreach (expected_victims[position])
        fail($sformatf("expected victim %0d never announced", expected_victims[position]));
      foreach (expected_errors[position])
        fail($sformatf("expected notice %02h never came", expected_errors[position].kind));
      if (victim_active)
        fail($sformatf("victim %0d never finished", victim_segment));

      // Host index ends at the newest value of every key
      foreach (newest[key]) begin
        if (!index.exists(key)) begin
          fail($sformatf("key %016h missing from the index", key));
          continue;
        end
        if (!placed.exists(index[key]))
          fail($sformatf("index for key %016h names %08h, which never left", key, index[key]));
        else if (!placed[index[key]].same_content(newest[key].rec))
          fail($sformatf("index for key %016h holds sequence %0d, newest put is sequence %0d",
                         key, placed[index[key]].sequence_number, newest[key].rec.sequence_number));
      end
      foreach (index[key]) begin
        if (newest.exists(key) || victim_records.exists(index[key]))
          continue;
        if (!placed.exists(index[key]))
          fail($sformatf("index for key %016h names %08h, which never left", key, index[key]));
        else if (!placed[index[key]].same_content(index_value[key]))
          fail($sformatf("index for key %016h names a record of other content", key));
      end

      // Cancelled copies of records that failed their CRC
      foreach (victim_records[where])
        if (victim_records[where].corrupt && victim_records[where].map_bit && victim_records[where].cancelled) begin
          bit found;
          found = 0;
          foreach (placed[other])
            if (placed_dead[other] && placed[other].same_content(victim_records[where].rec))
              found = 1;
          if (!found)
            fail($sformatf("no cancelled copy of record %08h left on page_", where));
        end
      note($sformatf("scoreboard: %0d pages, %0d updates (%0d relocations), %0d readbacks, %0d victims done",
                     pages_left, updates_seen, relocations_seen, readbacks_seen, victims_done));
    endfunction

  endclass

  scoreboard board = new();

endpackage
