// ----------------------------------------------------------------
// otaru_tb_victim_cases.svh  Cut and left-out victim pages
// ----------------------------------------------------------------

  // ----------------------------------------------------------------
  // Victims built page group by page group
  // ----------------------------------------------------------------

  localparam int VICTIM_CASE_SEGMENT = 4700;
  localparam int VICTIM_CASE_AGE     = 40;
  localparam int VICTIM_CASE_TIMEOUT = 30000;
  localparam int LONGEST_RECORD_WORDS    = MAX_LENGTH / 8 + 3;

  // Cases in the order of their scores, so one rebuild queues them all.
  // Cases 0 to 2 are the cut pages.
  localparam int VICTIM_CASE_AFTER_SPAN    = 3;
  localparam int VICTIM_CASE_BEFORE_SENT   = 4;
  localparam int VICTIM_CASE_BEFORE_LEFT   = 5;
  localparam int VICTIM_CASE_TRUNC_INSIDE  = 6;
  localparam int VICTIM_CASE_TRUNC_MISSING = 7;
  localparam int VICTIM_CASE_COUNT         = 8;

  localparam int VICTIM_TRUNC_BEAT = 400;

  localparam int VICTIM_WAIT_MESSAGE = 0;
  localparam int VICTIM_WAIT_NOTICE = 1;
  localparam int VICTIM_WAIT_DONE   = 2;

  vic_page     victim_case_pages [int][$];
  victim_entry victim_case_entries [int][$];
  int          victim_case_units [int];
  int          victim_case_cut [int];
  int          victim_cut_beats [$];
  int          victim_case_base;

  // Records of the given lengths, packed from first_page on as a head would,
  // each with its map bit set or clear
  function automatic void victim_case_group(int segment, int first_page, int lengths [$], bit live [$]);
    record records [$];
    bit corrupt [$];
    vic_page pages [$];
    victim_entry entries [$];
    record rec;
    word_t key;
    int hint;
    if (!victim_case_units.exists(segment))
      victim_case_units[segment] = 0;
    foreach (lengths[index]) begin
      key = new_key();
      hint = host_random.range(3);
      rec = random_record(key, hint, lengths[index]);
      rec.sequence_number = host_random.next();
      records.push_back(rec);
      corrupt.push_back(0);
      victim_case_units[segment] += rec.units();
    end
    pack_victim(segment, first_page, records, live, corrupt, pages, entries);
    foreach (entries[index])
      victim_case_entries[segment].push_back(entries[index]);
    foreach (pages[index])
      victim_case_pages[segment].push_back(pages[index]);
  endfunction

  function automatic vic_page victim_case_page(int segment, int page);
    foreach (victim_case_pages[segment][index])
      if (int'(victim_case_pages[segment][index].address[13:0]) == page)
        return victim_case_pages[segment][index];
    fail($sformatf("bench built no page %0d of segment %0d", page, segment));
    return null;
  endfunction

  function automatic int victim_error_notices();
    int count;
    count = 0;
    for (int kind = NOTE_CRC; kind <= NOTE_AXI; kind++)
      count += board.notices(kind);
    return count;
  endfunction

  function automatic int victim_case_count(int what);
    case (what)
      VICTIM_WAIT_MESSAGE: return board.victim_messages;
      VICTIM_WAIT_NOTICE: return victim_error_notices();
      default:     return board.victims_done;
    endcase
  endfunction

  // Ends early once any check fails, so that a stopped relocator is not
  // waited out
  task automatic victim_case_wait(int what, int count, string label, output bit ok,
                                  input int timeout = VICTIM_CASE_TIMEOUT);
    int limit;
    int failures;
    limit = core_cycle + timeout;
    failures = fail_count;
    while (victim_case_count(what) < count && fail_count == failures && core_cycle < limit)
      @(posedge clk_core);
    ok = (victim_case_count(what) >= count) && (fail_count == failures);
    if (!ok && fail_count == failures)
      fail($sformatf("%s: no %s in %0d cycles", label,
                     (what == VICTIM_WAIT_MESSAGE) ? "victim message" : (what == VICTIM_WAIT_NOTICE) ? "victim error notice" : "victim done",
                     timeout));
  endtask

  function automatic void victim_case_send(int segment, int pages [$]);
    foreach (pages[index])
      vic_queue.push_back(victim_case_page(segment, pages[index]));
    send_urgent(victim_end_packet(segment, pages.size()));
  endfunction

  // Every live record of the page must be relocated by victim done
  function automatic bit victim_case_page_relocated(int segment, int page, int expected, string label);
    int live;
    int relocated;
    live = 0;
    relocated = 0;
    foreach (victim_case_entries[segment][position])
      if (location_page(victim_case_entries[segment][position].where) == page
          && victim_case_entries[segment][position].map_bit) begin
        live++;
        relocated += victim_case_entries[segment][position].relocated;
      end
    note($sformatf("%s: %0d of %0d live records of page %0d relocated", label, relocated, live, page));
    if (live != expected || relocated != live) begin
      fail($sformatf("%s: %0d of %0d live records of page %0d relocated before victim done, expected %0d of %0d",
                     label, relocated, live, page, expected, expected));
      return 0;
    end
    return 1;
  endfunction

  // ----------------------------------------------------------------
  // Victim pages of the cases
  // ----------------------------------------------------------------

  // Page 0 ends with tlast on beat k, whose last word is the key of a live
  // record, and page 7 follows
  function automatic void build_cut_header(int segment, int beat);
    int words;
    int count;
    int size;
    int lengths [$];
    bit live [$];
    vic_page page;

    // Records that end at word 4k+2, then the record cut after its key
    words = 4 * beat + 3;
    count = (words + LONGEST_RECORD_WORDS - 1) / LONGEST_RECORD_WORDS;
    for (int part = 0; part < count; part++) begin
      size = words / (count - part);
      lengths.push_back(8 * (size - 3));
      live.push_back(1);
      words -= size;
    end
    victim_case_cut[segment] = lengths.size();
    lengths.push_back(host_random.range(MAX_LENGTH, 16));
    live.push_back(1);
    victim_case_group(segment, 0, lengths, live);
    lengths.delete();
    live.delete();
    for (int number = 0; number < 5; number++) begin
      lengths.push_back(host_random.range(1500));
      live.push_back(1);
    end
    victim_case_group(segment, 7, lengths, live);
    if (victim_case_entries[segment][victim_case_cut[segment]].offset != 4 * beat + 3)
      fail($sformatf("bench placed the cut record of segment %0d at word %0d", segment,
                     victim_case_entries[segment][victim_case_cut[segment]].offset));
    page = victim_case_page(segment, 0);
    page.beats = beat + 1;
    victim_case_entries[segment][victim_case_cut[segment]].skipped = 1;
  endfunction

  // Three records of 515 words start in granules 0, 4 and 8 of page 0. The
  // record at word 1545, in granule 12, has its bit clear and runs into
  // page 1, which holds one more record that is not live. Page 2 holds live
  // records again.
  function automatic void build_after_span(int segment);
    int lengths [$];
    bit live [$];
    lengths = '{MAX_LENGTH, MAX_LENGTH, MAX_LENGTH, MAX_LENGTH, 800};
    live = '{1, 1, 1, 0, 0};
    victim_case_group(segment, 0, lengths, live);
    lengths.delete();
    live.delete();
    for (int number = 0; number < 5; number++) begin
      lengths.push_back(host_random.range(1500));
      live.push_back(1);
    end
    victim_case_group(segment, 2, lengths, live);
    if (victim_case_entries[segment][3].map_bit || location_page(victim_case_entries[segment][4].where) != 1)
      fail($sformatf("bench layout of segment %0d is off", segment));
  endfunction

  // Page 4 holds four records that are not live, the last running 20 words
  // into page 5, which then holds four live records. Page 5 carries 20 words.
  function automatic void build_before_span(int segment);
    int lengths [$];
    bit live [$];
    lengths = '{MAX_LENGTH, MAX_LENGTH, MAX_LENGTH, MAX_LENGTH};
    live = '{0, 0, 0, 0};
    for (int number = 0; number < 4; number++) begin
      lengths.push_back(host_random.range(1500));
      live.push_back(1);
    end
    victim_case_group(segment, 4, lengths, live);
    if (location_page(victim_case_entries[segment][4].where) != 5 || victim_case_entries[segment][4].offset != 20
        || victim_case_page(segment, 5).carried != 20)
      fail($sformatf("bench layout of segment %0d is off", segment));
  endfunction

  // Page 4 holds live records and ends with tlast on beat 400. A live
  // record starts at each word of starts, and the last of them runs 20 or
  // more words into page 5, which then holds four live records. The
  // records of starts are cut by the tlast or lie wholly past it.
  //
  // With onward set, page 5 goes on with records that are not live from
  // the first granule after its live ones, the last of them running 20 or
  // more words into page 6. Page 6 holds four live records after that tail
  // and is given 8 carried words too many, which the engine must not use.
  function automatic void build_truncated_span(int segment, int starts [$], bit onward = 0);
    int words;
    int count;
    int size;
    int first;
    int tail;
    int start;
    int boundary;
    int spill;
    int spans;
    int lengths [$];
    bit live [$];
    victim_entry entry;
    vic_page page;

    // Live records up to the first start
    words = starts[0];
    count = (words + LONGEST_RECORD_WORDS - 1) / LONGEST_RECORD_WORDS;
    for (int part = 0; part < count; part++) begin
      size = words / (count - part);
      lengths.push_back(8 * (size - 3));
      live.push_back(1);
      words -= size;
    end
    first = lengths.size();

    // Records at the starts, the last one carried into page 5
    for (int index = 1; index < starts.size(); index++) begin
      lengths.push_back(8 * (starts[index] - starts[index - 1] - 3));
      live.push_back(1);
    end
    tail = host_random.range(LONGEST_RECORD_WORDS - RECORD_WORDS + starts[$], 20);
    lengths.push_back(8 * (RECORD_WORDS - starts[$] + tail - 3));
    live.push_back(1);
    start = tail;
    for (int number = 0; number < 4; number++) begin
      lengths.push_back(host_random.range(1500));
      live.push_back(1);
      if (number < 3)
        start += (lengths[$] + 7) / 8 + 3;
    end

    // The fourth live record ends on a granule boundary, so that no record
    // after it shares a map bit with it
    spans = 0;
    spill = 0;
    if (onward) begin
      boundary = (start / 128 + 1) * 128;
      if (boundary - start < 3)
        boundary += 128;
      lengths[$] = 8 * (boundary - start - 3);
      spill = host_random.range(200, 20);
      words = RECORD_WORDS - boundary + spill;
      spans = (words + LONGEST_RECORD_WORDS - 1) / LONGEST_RECORD_WORDS;
      for (int part = 0; part < spans; part++) begin
        size = words / (spans - part);
        lengths.push_back(8 * (size - 3));
        live.push_back(0);
        words -= size;
      end
      for (int number = 0; number < 4; number++) begin
        lengths.push_back(host_random.range(1500));
        live.push_back(1);
      end
    end
    victim_case_group(segment, 4, lengths, live);

    // Layout check
    foreach (starts[index]) begin
      entry = victim_case_entries[segment][first + index];
      if (location_page(entry.where) != 4 || entry.offset != starts[index] || !entry.map_bit)
        fail($sformatf("bench placed record %0d of segment %0d at page %0d word %0d with map bit %0d, intended page 4 word %0d with map bit 1",
                       first + index, segment, location_page(entry.where), entry.offset, entry.map_bit, starts[index]));
    end
    if (victim_case_page(segment, 5).carried != tail)
      fail($sformatf("bench gave page 5 of segment %0d %0d carried words, intended %0d", segment,
                     victim_case_page(segment, 5).carried, tail));
    for (int index = first + starts.size(); index < first + starts.size() + 4; index++) begin
      entry = victim_case_entries[segment][index];
      if (location_page(entry.where) != 5 || !entry.map_bit
          || (index == first + starts.size() && entry.offset != tail))
        fail($sformatf("bench placed record %0d of segment %0d at page %0d word %0d with map bit %0d, intended page 5%s with map bit 1",
                       index, segment, location_page(entry.where), entry.offset, entry.map_bit,
                       (index == first + starts.size()) ? $sformatf(" word %0d", tail) : ""));
    end
    if (onward) begin
      for (int index = first + starts.size() + 4; index < first + starts.size() + 4 + spans; index++) begin
        entry = victim_case_entries[segment][index];
        if (location_page(entry.where) != 5 || entry.map_bit
            || (index == first + starts.size() + 4 && entry.offset != boundary))
          fail($sformatf("bench placed record %0d of segment %0d at page %0d word %0d with map bit %0d, intended page 5%s with map bit 0",
                         index, segment, location_page(entry.where), entry.offset, entry.map_bit,
                         (index == first + starts.size() + 4) ? $sformatf(" word %0d", boundary) : ""));
      end
      if (victim_case_page(segment, 6).carried != spill)
        fail($sformatf("bench gave page 6 of segment %0d %0d carried words, intended %0d", segment,
                       victim_case_page(segment, 6).carried, spill));
      for (int index = first + starts.size() + 4 + spans; index < victim_case_entries[segment].size(); index++) begin
        entry = victim_case_entries[segment][index];
        if (location_page(entry.where) != 6 || !entry.map_bit
            || (index == first + starts.size() + 4 + spans && entry.offset != spill))
          fail($sformatf("bench placed record %0d of segment %0d at page %0d word %0d with map bit %0d, intended page 6%s with map bit 1",
                         index, segment, location_page(entry.where), entry.offset, entry.map_bit,
                         (index == first + starts.size() + 4 + spans) ? $sformatf(" word %0d", spill) : ""));
      end
      if (victim_case_entries[segment].size() != first + starts.size() + 8 + spans)
        fail($sformatf("bench built %0d records in segment %0d, intended %0d", victim_case_entries[segment].size(),
                       segment, first + starts.size() + 8 + spans));
      page = victim_case_page(segment, 6);
      page.carried = 10'(spill + 8);
    end else if (victim_case_entries[segment].size() != first + starts.size() + 4) begin
      fail($sformatf("bench built %0d records in segment %0d, intended %0d", victim_case_entries[segment].size(),
                     segment, first + starts.size() + 4));
    end

    // Cut at beat 400
    page = victim_case_page(segment, 4);
    page.beats = VICTIM_TRUNC_BEAT + 1;
    foreach (starts[index])
      victim_case_entries[segment][first + index].skipped = 1;
  endfunction

  // ----------------------------------------------------------------
  // Runs of the cases
  // ----------------------------------------------------------------

  // A core reset clears the table of the earlier runs, then the cases from
  // first on are loaded sealed with falling scores and one rebuild queues them
  task automatic victim_case_reset(int first);
    int segments [$];
    int units [$];
    int seals [$];
    reset_pulse(1, 0, minimum_reset());
    configure(8);
    for (int index = first; index < VICTIM_CASE_COUNT; index++) begin
      foreach (victim_case_entries[VICTIM_CASE_SEGMENT + index][position])
        board.add_victim_record(victim_case_entries[VICTIM_CASE_SEGMENT + index][position]);
      segments.push_back(VICTIM_CASE_SEGMENT + index);
      units.push_back(victim_case_units[VICTIM_CASE_SEGMENT + index]);
      seals.push_back(TIMESTAMP - VICTIM_CASE_AGE - VICTIM_CASE_COUNT + index);
    end
    load_and_expect(segments, units, seals, segments.size());
    send(write_packet(REG_CONTROL, 3));
    victim_case_base = board.victim_messages - first;
  endtask

  task automatic run_victim_case(int index, output bit ok);
    int segment;
    int sent [$];
    string label;

    segment = VICTIM_CASE_SEGMENT + index;
    case (index)
      VICTIM_CASE_AFTER_SPAN:    label = "page 1 left out after a span that is not live";
      VICTIM_CASE_BEFORE_SENT:   label = "pages 4 and 5 with a span that is not live";
      VICTIM_CASE_BEFORE_LEFT:   label = "page 4 left out before a span that is not live";
      VICTIM_CASE_TRUNC_INSIDE:  label = "page 4 cut inside the record carried into page 5";
      VICTIM_CASE_TRUNC_MISSING: label = "page 4 cut before the record carried into page 5";
      default:                   label = $sformatf("page cut after the key in beat %0d", victim_cut_beats[index]);
    endcase

    // A rebuild reads all 8,192 entries before the first victim
    victim_case_wait(VICTIM_WAIT_MESSAGE, victim_case_base + index + 1, label, ok, 2 * VICTIM_CASE_TIMEOUT);
    if (!ok)
      return;
    if (board.victim_segment != segment) begin
      fail($sformatf("%s: victim %0d announced", label, board.victim_segment));
      ok = 0;
      return;
    end

    case (index)
      VICTIM_CASE_AFTER_SPAN: begin
        sent = '{0, 2};
        victim_case_send(segment, sent);
        victim_case_wait(VICTIM_WAIT_DONE, board.victims_done + 1, label, ok);
      end
      VICTIM_CASE_BEFORE_SENT: begin
        sent = '{4, 5};
        victim_case_send(segment, sent);
        victim_case_wait(VICTIM_WAIT_DONE, board.victims_done + 1, label, ok);
      end
      // Page 5 is parsed after its 20 carried words, so no notice is
      // expected and the scoreboard fails any that comes
      VICTIM_CASE_BEFORE_LEFT: begin
        sent = '{5};
        victim_case_send(segment, sent);
        victim_case_wait(VICTIM_WAIT_DONE, board.victims_done + 1, label, ok);
        if (ok)
          ok = victim_case_page_relocated(segment, 5, 4, label);
      end
      // After the truncated page, page 5 is parsed after its own carried
      // words. Any further error notice fails in the scoreboard.
      //
      // Case 4706 then sends page 5 again. The order notice comes while the
      // record that is not live runs on, so its tail is left to be skipped.
      // Page 5 was sent in full, so page 6 must skip that tail and not its
      // own carried words, which are 8 too many.
      VICTIM_CASE_TRUNC_INSIDE, VICTIM_CASE_TRUNC_MISSING: begin
        board.expect_error(NOTE_TRUNCATED, segment, 4);
        if (index == VICTIM_CASE_TRUNC_INSIDE) begin
          board.expect_error(NOTE_ORDER, segment, 5);
          sent = '{4, 5, 5, 6};
        end else begin
          sent = '{4, 5};
        end
        victim_case_send(segment, sent);
        victim_case_wait(VICTIM_WAIT_NOTICE, victim_error_notices() + 1, label, ok);
        if (!ok)
          return;
        answer(0);
        if (index == VICTIM_CASE_TRUNC_INSIDE) begin
          victim_case_wait(VICTIM_WAIT_NOTICE, victim_error_notices() + 1, label, ok);
          if (!ok)
            return;
          answer(0);
        end
        victim_case_wait(VICTIM_WAIT_DONE, board.victims_done + 1, label, ok);
        if (!ok)
          return;
        foreach (victim_case_entries[segment][position])
          if (victim_case_entries[segment][position].skipped && victim_case_entries[segment][position].relocated) begin
            fail($sformatf("%s: cut record %08h relocated", label, victim_case_entries[segment][position].where));
            ok = 0;
          end
        if (!victim_case_page_relocated(segment, 5, 4, label))
          ok = 0;
        if (index == VICTIM_CASE_TRUNC_INSIDE && !victim_case_page_relocated(segment, 6, 4, label))
          ok = 0;
      end
      default: begin
        board.expect_error(NOTE_TRUNCATED, segment, 0);
        sent = '{0, 7};
        victim_case_send(segment, sent);
        victim_case_wait(VICTIM_WAIT_NOTICE, victim_error_notices() + 1, label, ok);
        if (!ok)
          return;
        answer(0);
        victim_case_wait(VICTIM_WAIT_DONE, board.victims_done + 1, label, ok);
        if (ok && victim_case_entries[segment][victim_case_cut[segment]].relocated) begin
          fail($sformatf("%s: record %08h relocated without its header", label,
                         victim_case_entries[segment][victim_case_cut[segment]].where));
          ok = 0;
        end
      end
    endcase
  endtask

  // A failed case leaves its victim stopped, so the cases after it start
  // from another core reset
  task automatic victim_cases();
    bit ok;
    victim_cut_beats = '{5, 60, 200};
    foreach (victim_cut_beats[index])
      build_cut_header(VICTIM_CASE_SEGMENT + index, victim_cut_beats[index]);
    build_after_span(VICTIM_CASE_SEGMENT + VICTIM_CASE_AFTER_SPAN);
    build_before_span(VICTIM_CASE_SEGMENT + VICTIM_CASE_BEFORE_SENT);
    build_before_span(VICTIM_CASE_SEGMENT + VICTIM_CASE_BEFORE_LEFT);
    build_truncated_span(VICTIM_CASE_SEGMENT + VICTIM_CASE_TRUNC_INSIDE, '{4 * VICTIM_TRUNC_BEAT - 20}, 1);
    build_truncated_span(VICTIM_CASE_SEGMENT + VICTIM_CASE_TRUNC_MISSING,
                         '{4 * VICTIM_TRUNC_BEAT - 100, 4 * VICTIM_TRUNC_BEAT + 100});
    victim_case_reset(0);
    for (int index = 0; index < VICTIM_CASE_COUNT; index++) begin
      run_victim_case(index, ok);
      if (!ok && index < VICTIM_CASE_COUNT - 1)
        victim_case_reset(index + 1);
    end
  endtask
