// ----------------------------------------------------------------
// otaru_tb_host_cases.svh  Grant waits and AXI4 read faults
// ----------------------------------------------------------------

  // ----------------------------------------------------------------
  // Heads waiting for a grant
  // ----------------------------------------------------------------

  localparam int GRANT_WAIT_CYCLES = 4000;
  localparam int REBUILD_CYCLES    = 40000;
  localparam int STALE_AGE         = 10;

  // Fails when the host's packets are not all taken and every read answered
  // within the time given
  task automatic wait_host_through(int timeout, string what, output bit through);
    int limit;
    limit = core_cycle + timeout;
    while ((put_queue.size() != 0 || put_urgent.size() != 0 || put_current != null || board.readbacks.size() != 0)
           && core_cycle < limit)
      @(posedge clk_core);
    through = put_queue.size() == 0 && put_urgent.size() == 0 && put_current == null && board.readbacks.size() == 0;
    if (!through)
      fail($sformatf("%s: %0d packets not taken and %0d reads unanswered %0d cycles after the grant, put_tready %0d",
                     what, put_queue.size() + put_urgent.size() + (put_current != null), board.readbacks.size(),
                     timeout, s_put_tready));
  endtask

  // The update of a record that waited must name page 0 of its grant
  task automatic check_waiting_record(word_t key, int segment, string what);
    int limit;
    limit = core_cycle + GRANT_WAIT_CYCLES;
    while (!board.index.exists(key) && core_cycle < limit)
      @(posedge clk_core);
    if (!board.index.exists(key))
      fail($sformatf("%s: no update for key %016h after the grant of segment %0d", what, key, segment));
    else if (location_segment(board.index[key]) != segment || location_page(board.index[key]) != 0)
      fail($sformatf("%s: record of key %016h placed at %08h, expected page 0 of segment %0d",
                     what, key, board.index[key], segment));
  endtask

  // Fails when an update for one of the keys has not come within the time given
  task automatic wait_indexed(word_t keys [$], string what);
    int limit;
    limit = core_cycle + GRANT_WAIT_CYCLES;
    foreach (keys[index]) begin
      while (!board.index.exists(keys[index]) && core_cycle < limit)
        @(posedge clk_core);
      if (!board.index.exists(keys[index]))
        fail($sformatf("%s: no update for key %016h", what, keys[index]));
    end
  endtask

  // After a core reset the host sends one record to each head that holds no
  // segment, and grants a segment once the exhausted notice has come
  task automatic grant_waits();
    word_t first_key;
    word_t second_key;
    int    first_segment;
    int    second_segment;
    bit    through;
    word_t keys [$];
    int    old_segments [$];

    // Head 0 with no grant held
    reset_pulse(1, 0, minimum_reset());
    send(write_packet(REG_TIME, TIMESTAMP));
    first_key = new_key();
    send(put(first_key, 0, 300));
    wait_notice(NOTE_EXHAUSTED, 1, 6000);
    first_segment = next_segment;
    grant(1);
    send(read_packet(REG_SEQUENCE));
    send(read_packet(REG_STATUS));
    wait_host_through(GRANT_WAIT_CYCLES, "head 0 waiting for a grant", through);
    if (through) begin
      check_waiting_record(first_key, first_segment, "head 0 waiting for a grant");
      drain();
      board.finish();
    end

    // One grant, taken by head 0, then head 1 waits
    reset_pulse(1, 0, minimum_reset());
    send(write_packet(REG_TIME, TIMESTAMP));
    first_segment = next_segment;
    grant(1);
    first_key = new_key();
    second_key = new_key();
    send(put(first_key, 0, 300));
    send(put(second_key, 1, 300));
    wait_notice(NOTE_EXHAUSTED, 1, 6000);
    second_segment = next_segment;
    grant(1);
    send(read_packet(REG_SEQUENCE));
    wait_host_through(GRANT_WAIT_CYCLES, "head 1 waiting for a grant", through);
    if (through) begin
      check_waiting_record(first_key, first_segment, "head 0 with the first grant");
      check_waiting_record(second_key, second_segment, "head 1 waiting for a grant");
      drain();
    end

    // Every head holds a segment before the reset. Twice NUM_HEADS grants
    // keep the FIFO from low water, so the puts may follow at once.
    reset_pulse(1, 0, minimum_reset());
    send(write_packet(REG_TIME, TIMESTAMP));
    grant(2 * num_heads);
    for (int head = 0; head < num_heads; head++) begin
      keys.push_back(new_key());
      send(put(keys[head], head, 300));
    end
    wait_indexed(keys, "heads before the reset");
    foreach (keys[head])
      if (board.index.exists(keys[head]))
        old_segments.push_back(location_segment(board.index[keys[head]]));

    // The segments held before the reset are loaded sealed one unit below
    // u = 255, so any unit added to one drops its score to 0 and the
    // rebuild leaves it out. The waiting records must add theirs to their
    // grants only.
    reset_pulse(1, 0, minimum_reset());
    send(write_packet(REG_TIME, TIMESTAMP));
    foreach (old_segments[index])
      send(load_packet(old_segments[index], (255 << 14) - 1, TIMESTAMP - STALE_AGE));
    keys.delete();
    for (int head = 0; head < num_heads; head++) begin
      keys.push_back(new_key());
      send(put(keys[head], head, 300));
    end
    wait_notice(NOTE_EXHAUSTED, 1, 6000);
    grant(num_heads);
    wait_indexed(keys, "heads waiting after a reset");

    send(write_packet(REG_CONTROL, 2));
    wait_sent();
    wait_cycles(REBUILD_CYCLES);
    send(read_packet(REG_STATUS));
    wait_readbacks();
    if (int'(board.last_readback[15:8]) != old_segments.size())
      fail($sformatf("%0d heap entries after the rebuild, expected %0d, one for each segment held before the reset, to which no waiting record may add units",
                     board.last_readback[15:8], old_segments.size()));
    drain();
  endtask

  // ----------------------------------------------------------------
  // AXI4 read faults in a window load
  // ----------------------------------------------------------------

  localparam int ERROR_VICTIM   = 4120;
  localparam int SHORT_VICTIM   = 4121;
  localparam int STOPPED_CYCLES = 400;

  // Records in pages 0, 3 and 16 of the first half. Those of page 0 have
  // their bits clear and the index does not name them, and those of pages 3
  // and 16 are live.
  function automatic void build_spread_victim(int segment);
    int          first_pages [$];
    record       records [$];
    bit          map_bits [$];
    bit          corrupt [$];
    victim_entry entries [$];
    vic_page     pages [$];
    vic_page     all_pages [$];
    record       rec;
    int          units;

    first_pages = '{0, 3, 16};
    units = 0;
    foreach (first_pages[position]) begin
      records.delete();
      map_bits.delete();
      corrupt.delete();
      entries.delete();
      pages.delete();
      for (int index = 0; index < 6; index++) begin
        rec = random_record(new_key(), host_random.range(3), host_random.range(400, 40));
        rec.sequence_number = host_random.next();
        records.push_back(rec);
        map_bits.push_back(first_pages[position] != 0);
        corrupt.push_back(0);
        units += rec.units();
      end
      pack_victim(segment, first_pages[position], records, map_bits, corrupt, pages, entries);
      foreach (entries[index])
        board.add_victim_record(entries[index]);
      foreach (pages[index])
        all_pages.push_back(pages[index]);
    end
    victim_pages[segment] = all_pages;
    victim_units[segment] = units;
  endfunction

  // SLVERR on the first burst of a window load, then an early rlast in
  // another victim's load. Both are answered with skip.
  task automatic axi_read_faults();
    int segments [$];
    int units [$];
    int seals [$];
    int notices;
    int faults;
    int mark;
    int live;
    int relocated;

    // Aborted victims stay sealed, so the rebuild would push them again
    foreach (board.aborted_segments[segment])
      send(load_packet(segment, 0, 0));
    build_spread_victim(ERROR_VICTIM);
    build_victim(SHORT_VICTIM, 24, 8, 200, 90);
    segments = '{ERROR_VICTIM, SHORT_VICTIM};
    units = '{victim_units[ERROR_VICTIM], victim_units[SHORT_VICTIM]};
    seals = '{TIMESTAMP - 120, TIMESTAMP - 100};
    load_and_expect(segments, units, seals, 2);
    send(write_packet(REG_CONTROL, 3));

    // SLVERR and zero data on map lines 0 to 15, which cover pages 0, 3 and 16
    wait_victim(board.victim_messages + 1);
    notices = board.notices(NOTE_AXI);
    faults = axi_faulted_bursts;
    axi_error_burst_address = board.map_base() + 40'(ERROR_VICTIM * 2 * MAP_HALF_BYTES);
    axi_error_burst_armed = 1;
    board.expect_error(NOTE_AXI, ERROR_VICTIM, 0);
    board.skip_page(ERROR_VICTIM, 0);
    send_victim(ERROR_VICTIM);
    wait_notice(NOTE_AXI, notices + 1, 20000);
    axi_error_burst_armed = 0;
    if (board.notices(NOTE_AXI) <= notices)
      return;
    if (axi_faulted_bursts != faults + 1)
      fail("axi notice came before the first beat of SLVERR");
    mark = axi_read_bursts;
    answer(0);
    wait_done(board.victims_done + 1);

    // Every live record of pages 3 and 16 relocated from a window read again
    live = 0;
    relocated = 0;
    foreach (board.victim_records[where])
      if (location_segment(where) == ERROR_VICTIM && board.victim_records[where].map_bit) begin
        live++;
        relocated += board.victim_records[where].relocated;
      end
    if (live == 0 || relocated != live)
      fail($sformatf("skip after SLVERR: %0d of %0d live records of pages 3 and 16 relocated", relocated, live));
    if (axi_read_bursts - mark < MAP_HALF_LINES / 16)
      fail($sformatf("skip after SLVERR: %0d read bursts after the answer, the window was not loaded again",
                     axi_read_bursts - mark));

    // rlast on beat 0 to 14 of a random burst, which ends there. The victim
    // fits in page 0, which the skip drops.
    wait_victim(board.victim_messages + 1);
    notices = board.notices(NOTE_AXI);
    faults = axi_faulted_bursts;
    axi_short_burst_at = axi_read_bursts + 1 + host_random.range(31);
    axi_short_burst_beat = host_random.range(14);
    note($sformatf("victim %0d: read burst %0d of its window load ends with rlast on beat %0d",
                   SHORT_VICTIM, axi_short_burst_at - axi_read_bursts, axi_short_burst_beat));
    board.expect_error(NOTE_AXI, SHORT_VICTIM, 0);
    send_victim(SHORT_VICTIM);
    wait_notice(NOTE_AXI, notices + 1, 20000);
    axi_short_burst_at = -1;
    if (board.notices(NOTE_AXI) <= notices) begin
      $display("AXI4 read bursts %0d, short bursts sent %0d, vic_tready %0d", axi_read_bursts,
               axi_faulted_bursts - faults, s_vic_tready);
      return;
    end
    if (axi_faulted_bursts != faults + 1)
      fail("axi notice came before the short read burst was sent");

    // vic_ stays stopped until the answer
    if (vic_current == null)
      fail("victim page sent whole before the axi notice, so the stop cannot be seen");
    mark = vic_transfers;
    wait_cycles(STOPPED_CYCLES);
    if (vic_transfers != mark)
      fail($sformatf("vic_ took %0d beats after the axi notice with no answer", vic_transfers - mark));
    if (victim_pages[SHORT_VICTIM].size() != 1)
      fail($sformatf("victim %0d spans %0d pages, expected 1", SHORT_VICTIM, victim_pages[SHORT_VICTIM].size()));
    board.skip_page(SHORT_VICTIM, 0);
    answer(0);
    wait_done(board.victims_done + 1);
    drain();
  endtask
