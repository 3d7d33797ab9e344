// ----------------------------------------------------------------
// otaru_tb_rate.svh  Page rate of each path alone
// ----------------------------------------------------------------

  // ----------------------------------------------------------------
  // Page spacing
  // ----------------------------------------------------------------

  // The heads' first pages after a flush seal at their spread points, so
  // the first RATE_SKIP_PAGES pages of a phase are left out
  localparam int RATE_SKIP_PAGES  = 4;
  localparam int RATE_MIN_PAGES   = 8;
  localparam int RATE_HOST_PUTS   = 96;
  localparam int RATE_VIC_RECORDS = 72;
  localparam int RATE_VICTIM      = 4600;

  // Mean spacing of the first beats of pages that started after page
  // first_page of the run and before cycle last_cycle, rounded up
  function automatic int rate_page_cycles(string name, int first_page, int last_cycle);
    int first;
    int last;
    int count;
    first = -1;
    count = 0;
    for (int index = first_page + RATE_SKIP_PAGES; index < board.page_first_cycles.size(); index++) begin
      if (board.page_first_cycles[index] > last_cycle)
        break;
      if (first < 0)
        first = board.page_first_cycles[index];
      last = board.page_first_cycles[index];
      count++;
    end
    if (count < RATE_MIN_PAGES) begin
      fail($sformatf("%s: only %0d pages to measure, at least %0d needed", name, count, RATE_MIN_PAGES));
      return 0;
    end
    note($sformatf("%s: %0d pages from cycle %0d to %0d", name, count, first, last));
    return (last - first + count - 2) / (count - 1);
  endfunction

  // ----------------------------------------------------------------
  // Host path alone
  // ----------------------------------------------------------------

  // 4 KiB puts to the heads in turn at line rate, with every ready high
  task automatic host_rate();
    int first_page;
    int figure;
    drain();
    first_page = board.page_first_cycles.size();
    for (int index = 0; index < RATE_HOST_PUTS; index++)
      send(put(new_key(), index % num_heads, MAX_LENGTH));
    wait_sent();
    figure = rate_page_cycles("host_page_cycles", first_page, core_cycle);
    $display("FIGURE host_page_cycles %0d", figure);
    drain();
  endtask

  // ----------------------------------------------------------------
  // Relocation path alone
  // ----------------------------------------------------------------

  // A victim of live 4 KiB records for the heads in turn, each spanning
  // pages, sent back to back with no host puts
  task automatic reloc_rate();
    record records [$];
    record rec;
    int segments [$];
    int units [$];
    int seals [$];
    int first_page;
    int figure;
    drain();
    for (int index = 0; index < RATE_VIC_RECORDS; index++) begin
      rec = random_record(new_key(), index % num_heads, MAX_LENGTH);
      rec.sequence_number = host_random.next();
      records.push_back(rec);
    end
    build_victim_at(RATE_VICTIM, 0, records);
    segments.push_back(RATE_VICTIM);
    units.push_back(victim_units[RATE_VICTIM]);
    seals.push_back(TIMESTAMP - 60);
    load_and_expect(segments, units, seals, 1);
    send(write_packet(REG_CONTROL, 3));
    wait_victim(board.victim_messages + 1);
    send(write_packet(REG_CONTROL, 0));
    wait_sent();
    first_page = board.page_first_cycles.size();
    send_victim(RATE_VICTIM);
    while (vic_queue.size() != 0 || vic_current != null)
      @(posedge clk_core);
    figure = rate_page_cycles("reloc_page_cycles", first_page, core_cycle);
    $display("FIGURE reloc_page_cycles %0d", figure);
    wait_done(board.victims_done + 1);
    drain();
  endtask
