// ----------------------------------------------------------------
// log_head_tb.sv  Unit bench of the log head's last page
// ----------------------------------------------------------------

`timescale 1ps / 1ps

module log_head_tb;
  import otaru_pkg::*;

  localparam int NUM_HEADS   = 3;
  localparam int HEAD        = 0;
  localparam int LAST_PAGE   = 16383;
  localparam int MAX_RECORDS = 40000;

  // Segments in grant order: one whose last page is ordinary, the last
  // segment of the drive, and the one that follows it
  localparam int PLAIN_SEG = 8190;
  localparam int LAST_SEG  = 8191;
  localparam int NEXT_SEG  = 3;
  localparam int SEGMENTS [3] = '{PLAIN_SEG, LAST_SEG, NEXT_SEG};

  // ================================================================
  // Clock and reset
  // ================================================================

  logic   clk = 1'b0;
  logic   rst = 1'b1;
  longint cycle = 0;
  int     errors = 0;

  always #476 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // ================================================================
  // Log head
  // ================================================================

  logic               host_valid;
  logic [2:0]         host_head;
  logic               host_ready;
  logic [BEAT_W-1:0]  host_data;
  logic               host_first;
  logic               host_last;
  logic [LEN_W-1:0]   host_len;
  logic [KEY_W-1:0]   host_key;
  logic [TAG_W-1:0]   host_tag;

  logic               rloc_ready;

  logic               hupd_valid;
  logic [KEY_W-1:0]   hupd_key;
  logic [LOC_W-1:0]   hupd_loc;
  logic [TAG_W-1:0]   hupd_tag;
  logic               rupd_valid;
  logic [KEY_W-1:0]   rupd_key;
  logic [LOC_W-1:0]   rupd_loc;
  logic [LOC_W-1:0]   rupd_old;

  logic               frm_req;
  logic               frm_gnt;
  logic               frm_wr_en;
  logic [8:0]         frm_wr_beat;
  logic [BEAT_W-1:0]  frm_wr_data;
  logic               frm_seal;
  logic [PUSER_W-1:0] frm_seal_paddr;
  logic               frm_nonempty;

  logic               seg_req;
  logic               seg_gnt;
  logic [SEG_W-1:0]   seg_gnt_seg;

  logic               st_valid;
  logic [2:0]         st_kind;
  logic [SEG_W-1:0]   st_seg;
  logic [UNITS_W-1:0] st_units;
  logic [TIME_W-1:0]  st_time;

  logic [19:0]        idle_seal_cycles;
  logic [TIME_W-1:0]  now;

  log_head #(
    .HEAD      (HEAD),
    .NUM_HEADS (NUM_HEADS)
  ) u_log_head (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .host_valid       (host_valid),
    .host_head        (host_head),
    .host_ready       (host_ready),
    .host_data        (host_data),
    .host_first       (host_first),
    .host_last        (host_last),
    .host_len         (host_len),
    .host_key         (host_key),
    .host_tag         (host_tag),
    .rloc_valid       (1'b0),
    .rloc_head        (3'd0),
    .rloc_ready       (rloc_ready),
    .rloc_data        ('0),
    .rloc_first       (1'b0),
    .rloc_last        (1'b0),
    .rloc_len         ('0),
    .rloc_src_word    (2'd0),
    .rloc_key         ('0),
    .rloc_old         ('0),
    .rloc_crc_ok      (1'b1),
    .hupd_valid       (hupd_valid),
    .hupd_key         (hupd_key),
    .hupd_loc         (hupd_loc),
    .hupd_tag         (hupd_tag),
    .rupd_valid       (rupd_valid),
    .rupd_key         (rupd_key),
    .rupd_loc         (rupd_loc),
    .rupd_old         (rupd_old),
    .upd_room         (1'b1),
    .upd_held         (),
    .upd_held_host    (),
    .upd_rloc_due     (),
    .held_heads       ('0),
    .held_host_heads  ('0),
    .rloc_due_any     (1'b0),
    .frm_req          (frm_req),
    .frm_gnt          (frm_gnt),
    .frm_req_high     (),
    .frm_wr_sel       (),
    .frm_wr_en        (frm_wr_en),
    .frm_wr_beat      (frm_wr_beat),
    .frm_wr_data      (frm_wr_data),
    .frm_wr_ok_low    (1'b1),
    .frm_wr_ok_high   (1'b1),
    .frm_seal         (frm_seal),
    .frm_seal_paddr   (frm_seal_paddr),
    .frm_nonempty     (frm_nonempty),
    .seg_req          (seg_req),
    .seg_gnt          (seg_gnt),
    .seg_gnt_seg      (seg_gnt_seg),
    .st_valid         (st_valid),
    .st_ready         (1'b1),
    .st_kind          (st_kind),
    .st_seg           (st_seg),
    .st_units         (st_units),
    .st_time          (st_time),
    .flush_req        (1'b0),
    .drain_req        (1'b0),
    .idle_seal_cycles (idle_seal_cycles),
    .now              (now)
  );

  // ================================================================
  // Records
  // ================================================================

  int          record_count = 0;
  int          record_len      [MAX_RECORDS];
  logic [31:0] record_expected [MAX_RECORDS];
  logic [31:0] record_placed   [MAX_RECORDS];
  bit          record_updated  [MAX_RECORDS];
  bit          record_found    [MAX_RECORDS];

  function automatic logic [63:0] record_key(input int index);
    return {16'hC0DE, 16'd0, 32'(index)};
  endfunction

  function automatic int value_words(input int index);
    return (record_len[index] + 7) / 8;
  endfunction

  // Key, header with the marker bit, then the value
  function automatic logic [63:0] record_word(input int index, input int word);
    if (word == 0)
      return record_key(index);
    if (word == 1)
      return {32'(index), 7'd0, 1'b1, 11'd0, 13'(record_len[index])};
    return {16'h5A17, 16'(word), 32'(index)};
  endfunction

  // CRC-32C update over one record word, bytes in order, reflected
  function automatic logic [31:0] crc32c_word(input logic [31:0] crc, input logic [63:0] word);
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      crc = crc ^ {24'd0, word[8*byte_index +: 8]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? ((crc >> 1) ^ 32'h82F63B78) : (crc >> 1);
    end
    return crc;
  endfunction

  function automatic logic [31:0] record_crc(input int index);
    logic [31:0] crc;
    crc = '1;
    for (int word = 0; word < 2 + value_words(index); word++)
      crc = crc32c_word(crc, record_word(index, word));
    return ~crc;
  endfunction

  // A host record starts in word 2 of its first beat
  function automatic logic [BEAT_W-1:0] stream_beat(input int index, input int beat);
    logic [BEAT_W-1:0] data;
    int                word;
    for (int lane = 0; lane < 4; lane++) begin
      word = 4 * beat + lane - 2;
      if (word >= 0 && word < 2 + value_words(index))
        data[64*lane +: 64] = record_word(index, word);
      else
        data[64*lane +: 64] = '0;
    end
    return data;
  endfunction

  function automatic int stream_beats(input int index);
    return (2 + 2 + value_words(index) + 3) / 4;
  endfunction

  // ================================================================
  // Host stream driver
  // ================================================================

  int host_queue    [$];
  int expected_host [$];
  int host_index;
  int host_beat;

  always @(posedge clk) begin
    if (rst) begin
      host_valid <= 1'b0;
      host_head  <= 3'(HEAD);
      host_first <= 1'b0;
      host_last  <= 1'b0;
    end else begin
      if (host_valid && host_ready) begin
        if (host_last) begin
          host_valid <= 1'b0;
        end else begin
          host_beat = host_beat + 1;
          host_data  <= stream_beat(host_index, host_beat);
          host_first <= 1'b0;
          host_last  <= host_beat == stream_beats(host_index) - 1;
        end
      end
      if ((!host_valid || (host_ready && host_last)) && host_queue.size() != 0) begin
        host_index = host_queue.pop_front();
        host_beat  = 0;
        expected_host.push_back(host_index);
        host_valid <= 1'b1;
        host_data  <= stream_beat(host_index, 0);
        host_first <= 1'b1;
        host_last  <= stream_beats(host_index) == 1;
        host_len   <= 13'(record_len[host_index]);
        host_key   <= record_key(host_index);
        host_tag   <= 5'(host_index);
      end
    end
  end

  // ================================================================
  // Segment grants and segment table
  // ================================================================

  int grant_count = 0;
  int opened     [$];
  int sealed     [$];
  int seg_units  [int];

  always @(posedge clk) begin
    if (rst) begin
      seg_gnt <= 1'b0;
    end else begin
      seg_gnt <= 1'b0;
      if (seg_req && !seg_gnt) begin
        if (grant_count == 3) begin
          fail("segment requested after the last grant");
        end else begin
          seg_gnt     <= 1'b1;
          seg_gnt_seg <= 13'(SEGMENTS[grant_count]);
          grant_count++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst)
      now <= 16'd7;
    else
      now <= now + 16'd1;
  end

  always @(posedge clk) begin
    if (!rst && st_valid) begin
      case (st_kind)
        ST_OPEN: begin
          opened.push_back(int'(st_seg));
          seg_units[int'(st_seg)] = 0;
        end
        ST_ADD: begin
          if (!seg_units.exists(int'(st_seg)))
            fail($sformatf("units added to segment %0d before it opened", st_seg));
          else
            seg_units[int'(st_seg)] += int'(st_units);
        end
        ST_SEAL: sealed.push_back(int'(st_seg));
        default: fail($sformatf("segment operation %0d", st_kind));
      endcase
    end
  end

  // ================================================================
  // Update monitor
  // ================================================================

  int update_count = 0;

  always @(posedge clk) begin
    int index;
    if (!rst) begin
      if (rupd_valid)
        fail("relocation update from a host-only stream");
      if (hupd_valid) begin
        update_count++;
        index = int'(hupd_key[31:0]);
        if (hupd_loc == LOC_HOST)
          fail($sformatf("record %0d updated with the host-put location %h", index, hupd_loc));
        if (expected_host.size() == 0 || expected_host[0] != index) begin
          fail($sformatf("update for record %0d out of order", index));
        end else begin
          void'(expected_host.pop_front());
          if (hupd_key != record_key(index) || hupd_tag != 5'(index))
            fail($sformatf("update fields wrong for record %0d", index));
          if (hupd_loc != record_expected[index])
            fail($sformatf("record %0d placed at %h, expected %h", index, hupd_loc,
                           record_expected[index]));
          record_updated[index] = 1'b1;
          record_placed[index]  = hupd_loc;
        end
      end
    end
  end

  // ================================================================
  // Frame model and page checks
  // ================================================================

  // The frame is always free to write and granted one cycle after a
  // request. Beat 511 is written in the cycle of the seal.
  logic [BEAT_W-1:0] frame [PAGE_BEATS];
  int                page_slots [logic [26:0]];
  int                seal_count = 0;
  logic [26:0]       last_sealed;

  always @(posedge clk) begin
    if (rst)
      frm_gnt <= 1'b0;
    else
      frm_gnt <= frm_req & ~frm_gnt;
  end

  function automatic logic [63:0] frame_word(input int word);
    return frame[word / 4][64*(word % 4) +: 64];
  endfunction

  task automatic check_page(input logic [26:0] paddr);
    logic [15:0] entry;
    logic [63:0] value;
    int          used;
    int          previous;
    int          offset;
    int          index;

    used     = 0;
    previous = -1;
    for (int slot = 0; slot < SLOTS_PER_PAGE; slot++) begin
      entry = frame[510 + slot / 16][16*(slot % 16) +: 16];
      if (!entry[15]) begin
        if (entry != 16'd0)
          fail($sformatf("page %h slot %0d unused but not zero", paddr, slot));
        continue;
      end
      if (slot != used)
        fail($sformatf("page %h slot %0d used after a gap", paddr, slot));
      used++;
      offset = int'(entry[10:0]);
      if (entry[14:11] != 4'd0 || offset <= previous || offset >= DATA_WORDS - 1)
        fail($sformatf("page %h slot %0d entry %h", paddr, slot, entry));
      previous = offset;

      // Record at the slot's offset
      value = frame_word(offset);
      index = int'(value[31:0]);
      if (value[63:32] != 32'hC0DE_0000 || index >= record_count) begin
        fail($sformatf("page %h slot %0d holds no known record", paddr, slot));
        continue;
      end
      if (record_found[index])
        fail($sformatf("record %0d found twice", index));
      record_found[index] = 1'b1;
      if (record_expected[index] != {paddr, 5'(slot)})
        fail($sformatf("record %0d found at %h, expected %h", index, {paddr, 5'(slot)},
                       record_expected[index]));
      for (int word = 1; word < 2 + value_words(index); word++)
        if (frame_word(offset + word) != record_word(index, word))
          fail($sformatf("record %0d word %0d is %h", index, word, frame_word(offset + word)));
      value = frame_word(offset + 2 + value_words(index));
      if (value != {32'd0, record_crc(index)})
        fail($sformatf("record %0d trailer %h, expected %h", index, value,
                       {32'd0, record_crc(index)}));
    end

    if (page_slots.exists(paddr))
      fail($sformatf("page %h sealed twice", paddr));
    page_slots[paddr] = used;
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      if (frm_gnt)
        for (int beat = 0; beat < PAGE_BEATS; beat++)
          frame[beat] = '0;
      if (frm_wr_en)
        frame[frm_wr_beat] = frm_wr_data;
      if (frm_seal) begin
        if (frm_seal_paddr[PUSER_W-1:PADDR_W] != '0)
          fail($sformatf("page %h sealed with %0d carried words, no record here spans a page",
                         frm_seal_paddr[PADDR_W-1:0], frm_seal_paddr[PUSER_W-1:PADDR_W]));
        check_page(frm_seal_paddr[PADDR_W-1:0]);
        last_sealed = frm_seal_paddr[PADDR_W-1:0];
        seal_count++;
      end
    end
  end

  // ================================================================
  // Unknown values after reset
  // ================================================================

  always @(posedge clk) begin
    if (!rst && $isunknown({host_ready, rloc_ready, hupd_valid, rupd_valid, frm_req,
                            frm_wr_en, frm_seal, frm_nonempty, seg_req, st_valid}))
      fail("control output unknown");
  end

  // ================================================================
  // Phases
  // ================================================================

  function automatic logic [31:0] location(input int seg, input int page, input int slot);
    return {13'(seg), 14'(page), 5'(slot)};
  endfunction

  // Small records of 0 to 24 value bytes
  function automatic int new_record(input logic [31:0] expected);
    int index;
    index = record_count;
    record_count++;
    record_len[index]      = 8 * (index % 4);
    record_expected[index] = expected;
    record_updated[index]  = 1'b0;
    record_found[index]    = 1'b0;
    return index;
  endfunction

  task automatic wait_seal(input int seg, input int page);
    int target;
    target = seal_count + 1;
    while (seal_count < target)
      @(posedge clk);
    if (last_sealed != {13'(seg), 14'(page)})
      fail($sformatf("page %h sealed, expected segment %0d page %0d", last_sealed, seg, page));
  endtask

  task automatic set_idle_seal(input int cycles);
    @(negedge clk);
    idle_seal_cycles = 20'(cycles);
  endtask

  // One record a page, sealed by the idle timer
  task automatic fill_pages(input int seg, input int first, input int count);
    set_idle_seal(2);
    for (int page = first; page < first + count; page++) begin
      host_queue.push_back(new_record(location(seg, page, 0)));
      wait_seal(seg, page);
    end
  endtask

  // Records back to back, no timer
  task automatic fill_page(input int seg, input int page, input int records);
    set_idle_seal(0);
    for (int slot = 0; slot < records; slot++)
      host_queue.push_back(new_record(location(seg, page, slot)));
    wait_seal(seg, page);
  endtask

  // ================================================================
  // Main sequence
  // ================================================================

  int page_count [int];

  initial begin
    int          next_index;
    int          expected_units [int];
    int          seg;

    idle_seal_cycles = 20'd0;
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // Segment 8190, whose last page takes 32 records
    fill_pages(PLAIN_SEG, 0, LAST_PAGE);
    fill_page(PLAIN_SEG, LAST_PAGE, 32);

    // Segment 8191, whose last page seals after 31 records
    fill_pages(LAST_SEG, 0, LAST_PAGE - 1);
    fill_page(LAST_SEG, LAST_PAGE - 1, 32);
    set_idle_seal(0);
    for (int slot = 0; slot < 31; slot++)
      host_queue.push_back(new_record(location(LAST_SEG, LAST_PAGE, slot)));
    next_index = record_count;
    for (int slot = 0; slot < 4; slot++)
      host_queue.push_back(new_record(location(NEXT_SEG, 0, slot)));
    wait_seal(LAST_SEG, LAST_PAGE);

    // Close the next segment's first page once its records are in
    while (update_count < record_count)
      @(posedge clk);
    set_idle_seal(2);
    wait_seal(NEXT_SEG, 0);
    repeat (20) @(posedge clk);

    // Pages, slots and records
    foreach (page_slots[paddr])
      page_count[int'(paddr[26:14])] += 1;
    foreach (page_count[index])
      $display("segment %0d: %0d pages sealed", index, page_count[index]);
    foreach (SEGMENTS[index])
      for (int page = LAST_PAGE - 1; page <= LAST_PAGE; page++)
        if (page_slots.exists({13'(SEGMENTS[index]), 14'(page)}))
          $display("segment %0d page %0d: %0d records", SEGMENTS[index], page,
                   page_slots[{13'(SEGMENTS[index]), 14'(page)}]);
    $display("record %0d, after the last page, placed at %h", next_index,
             record_placed[next_index]);

    if (page_count[PLAIN_SEG] != LAST_PAGE + 1 || page_count[LAST_SEG] != LAST_PAGE + 1
        || page_count[NEXT_SEG] != 1 || page_count.size() != 3)
      fail("sealed pages per segment wrong");
    if (page_slots[{13'(PLAIN_SEG), 14'(LAST_PAGE)}] != 32)
      fail("last page of segment 8190 does not hold 32 records");
    if (page_slots[{13'(LAST_SEG), 14'(LAST_PAGE - 1)}] != 32)
      fail("page 16382 of segment 8191 does not hold 32 records");
    if (page_slots[{13'(LAST_SEG), 14'(LAST_PAGE)}] != 31)
      fail("last page of segment 8191 does not hold 31 records");
    if (page_slots[{13'(NEXT_SEG), 14'd0}] != 4)
      fail("first page of the next segment does not hold 4 records");
    for (int index = 0; index < record_count; index++)
      if (!record_updated[index] || !record_found[index])
        fail($sformatf("record %0d updated %0d, found %0d", index, record_updated[index],
                       record_found[index]));
    if (expected_host.size() != 0 || host_queue.size() != 0)
      fail("records left in flight");

    // Segment table operations
    if (opened.size() != 3 || opened[0] != SEGMENTS[0] || opened[1] != SEGMENTS[1]
        || opened[2] != SEGMENTS[2])
      fail($sformatf("segments opened %p", opened));
    if (sealed.size() != 2 || sealed[0] != PLAIN_SEG || sealed[1] != LAST_SEG)
      fail($sformatf("segments sealed %p", sealed));
    for (int index = 0; index < record_count; index++) begin
      seg = int'(record_expected[index][31:19]);
      expected_units[seg] += int'(record_units(13'(record_len[index])));
    end
    foreach (expected_units[index])
      if (!seg_units.exists(index) || seg_units[index] != expected_units[index])
        fail($sformatf("segment %0d holds %0d units, expected %0d", index,
                       seg_units.exists(index) ? seg_units[index] : -1, expected_units[index]));

    $display("records %0d, pages %0d, cycles %0d, errors %0d", record_count, seal_count,
             cycle, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL");
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    repeat (4_000_000) @(posedge clk);
    $display("ERROR: watchdog expired at cycle %0d, %0d pages sealed", cycle, seal_count);
    $display("UNIT FAIL");
    $fatal(1);
  end

endmodule
