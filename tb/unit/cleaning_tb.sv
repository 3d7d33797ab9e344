// ----------------------------------------------------------------
// cleaning_tb.sv  Unit testbench of the cleaning path
// ----------------------------------------------------------------

module cleaning_tb;
  import otaru_pkg::*;

  localparam int NUM_HEADS = 4;
  localparam logic [39:0] MAP_BASE = 40'h12_3456_C000;

  // ================================================================
  // Clocks and resets
  // ================================================================

  logic clk_core = 1'b0;
  logic clk_fab  = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n  = 1'b0;
  logic core_rst;
  logic fab_rst;

  always #476 clk_core = ~clk_core;
  always #714 clk_fab  = ~clk_fab;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_mode (1'b0),
    .rst       (core_rst)
  );

  reset_sync u_fab_reset (
    .clk       (clk_fab),
    .rst_n     (fab_rst_n),
    .scan_mode (1'b0),
    .rst       (fab_rst)
  );

  // ================================================================
  // Units under test
  // ================================================================

  logic [255:0]         vic_tdata;
  logic [36:0]          vic_tuser;
  logic                 vic_tlast;
  logic                 vic_tvalid = 1'b0;
  logic                 vic_tready;
  logic                 rloc_valid;
  logic [2:0]           rloc_head;
  logic [NUM_HEADS-1:0] rloc_ready = '0;
  logic [255:0]         rloc_data;
  logic                 rloc_first;
  logic                 rloc_last;
  logic [LEN_W-1:0]     rloc_len;
  logic [1:0]           rloc_src_word;
  logic [KEY_W-1:0]     rloc_key;
  logic [LOC_W-1:0]     rloc_old;
  logic                 rloc_crc_ok;
  logic                 hz_match_valid;
  logic [KEY_W-1:0]     hz_match_key;
  logic                 hz_match_hit;
  logic [HAZARD_ENTRIES-1:0] hz_valid_mask = '0;
  logic                 hz_rel_valid = 1'b0;
  logic [TAG_W-1:0]     hz_rel_tag = '0;
  logic                 bm_lookup_valid;
  logic [16:0]          bm_lookup_granule;
  logic                 bm_lookup_bit;
  logic                 bm_load_valid;
  logic [8:0]           bm_load_line;
  logic [255:0]         bm_load_data;
  logic                 win_req;
  logic                 win_write;
  logic [39:0]          win_addr;
  logic                 win_done;
  logic                 win_error;
  logic                 win_restart;
  logic                 victim_valid = 1'b0;
  logic                 victim_ready;
  logic [SEG_W-1:0]     victim_seg = '0;
  logic [SCORE_W-1:0]   victim_score = '0;
  logic                 victim_done;
  logic                 victim_abort;
  logic                 vans_valid = 1'b0;
  logic                 vans_abort = 1'b0;
  logic                 vend_valid = 1'b0;
  logic [SEG_W-1:0]     vend_seg = '0;
  logic [14:0]          vend_pages = '0;
  logic                 frame_drain_req;
  logic                 frame_drain_done = 1'b0;
  logic                 idx_drain_req;
  logic                 idx_drain_done = 1'b0;
  logic                 rnot_valid;
  logic                 rnot_ready = 1'b0;
  logic [1:0]           rnot_type;
  logic [127:0]         rnot_data;
  logic                 stat_victim_busy;
  logic [SEG_W-1:0]     stat_victim_seg;
  logic [14:0]          stat_victim_pages;
  logic [15:0]          stat_victim_errors;

  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [3:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [3:0]   axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;

  relocator #(
    .NUM_HEADS (NUM_HEADS)
  ) u_relocator (
    .clk               (clk_core),
    .rst               (core_rst),
    .scan_en           (1'b0),
    .vic_tdata         (vic_tdata),
    .vic_tuser         (vic_tuser),
    .vic_tlast         (vic_tlast),
    .vic_tvalid        (vic_tvalid),
    .vic_tready        (vic_tready),
    .rloc_valid        (rloc_valid),
    .rloc_head         (rloc_head),
    .rloc_ready        (rloc_ready),
    .rloc_data         (rloc_data),
    .rloc_first        (rloc_first),
    .rloc_last         (rloc_last),
    .rloc_len          (rloc_len),
    .rloc_src_word     (rloc_src_word),
    .rloc_key          (rloc_key),
    .rloc_old          (rloc_old),
    .rloc_crc_ok       (rloc_crc_ok),
    .hz_match_valid    (hz_match_valid),
    .hz_match_key      (hz_match_key),
    .hz_match_hit      (hz_match_hit),
    .hz_valid_mask     (hz_valid_mask),
    .hz_rel_valid      (hz_rel_valid),
    .hz_rel_tag        (hz_rel_tag),
    .bm_lookup_valid   (bm_lookup_valid),
    .bm_lookup_granule (bm_lookup_granule),
    .bm_lookup_bit     (bm_lookup_bit),
    .win_req           (win_req),
    .win_write         (win_write),
    .win_addr          (win_addr),
    .win_done          (win_done),
    .win_error         (win_error),
    .win_restart       (win_restart),
    .map_base          (MAP_BASE),
    .victim_valid      (victim_valid),
    .victim_ready      (victim_ready),
    .victim_seg        (victim_seg),
    .victim_score      (victim_score),
    .victim_done       (victim_done),
    .victim_abort      (victim_abort),
    .vans_valid        (vans_valid),
    .vans_abort        (vans_abort),
    .vend_valid        (vend_valid),
    .vend_seg          (vend_seg),
    .vend_pages        (vend_pages),
    .frame_drain_req   (frame_drain_req),
    .frame_drain_done  (frame_drain_done),
    .idx_drain_req     (idx_drain_req),
    .idx_drain_done    (idx_drain_done),
    .rnot_valid        (rnot_valid),
    .rnot_ready        (rnot_ready),
    .rnot_type         (rnot_type),
    .rnot_data         (rnot_data),
    .stat_victim_busy  (stat_victim_busy),
    .stat_victim_seg   (stat_victim_seg),
    .stat_victim_pages (stat_victim_pages),
    .stat_victim_errors (stat_victim_errors)
  );

  validity_bitmap u_validity_bitmap (
    .clk            (clk_core),
    .rst            (core_rst),
    .scan_en        (1'b0),
    .lookup_valid   (bm_lookup_valid),
    .lookup_granule (bm_lookup_granule),
    .lookup_bit     (bm_lookup_bit),
    .load_valid     (bm_load_valid),
    .load_line      (bm_load_line),
    .load_data      (bm_load_data)
  );

  axi_master u_axi_master (
    .clk_core    (clk_core),
    .core_rst    (core_rst),
    .clk_fab     (clk_fab),
    .fab_rst     (fab_rst),
    .scan_en     (1'b0),
    .win_req     (win_req),
    .win_write   (win_write),
    .win_addr    (win_addr),
    .win_done    (win_done),
    .win_error   (win_error),
    .win_restart (win_restart),
    .load_valid  (bm_load_valid),
    .load_line   (bm_load_line),
    .load_data   (bm_load_data),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  // ================================================================
  // Bookkeeping
  // ================================================================

  int   errors = 0;
  int   seed   = 1;
  logic dense  = 1'b0;
  real  rate_overhead = 8.0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  function automatic int random_below(input int limit);
    return int'({$random(seed)} % limit);
  endfunction

  // ================================================================
  // Hazard table model: keys with DEAD in the top bits are in flight
  // ================================================================

  always_ff @(posedge clk_core) begin
    hz_match_hit <= #1 hz_match_valid && (hz_match_key[63:48] == 16'hDEAD);
  end

  // Entries of puts in flight come and go at random. A frame drain may start
  // only after every entry valid at the end of the half has been released.
  longint cycle = 0;
  longint entry_written [HAZARD_ENTRIES];
  longint half_end = -1;
  int     hazard_waits = 0;
  logic   draining = 1'b0;

  always @(posedge clk_core) begin
    logic [HAZARD_ENTRIES-1:0] mask;
    int                        index;
    cycle++;
    mask = hz_valid_mask;
    if (core_rst)
      half_end = -1;
    if (hz_rel_valid)
      mask[hz_rel_tag] = 1'b0;
    // The state shows one cycle after the snapshot
    if (u_relocator.ctl_state == 4'd12 && half_end < 0) begin
      half_end = cycle - 1;
      if (mask != '0)
        hazard_waits++;
    end
    if (frame_drain_req && !draining) begin
      for (int entry = 0; entry < HAZARD_ENTRIES; entry++)
        if (hz_valid_mask[entry] && entry_written[entry] < half_end)
          fail($sformatf("frame drain with hazard entry %0d still in flight", entry));
      half_end = -1;
    end
    draining = frame_drain_req;
    index = random_below(HAZARD_ENTRIES);
    if (random_below(40) == 0 && !mask[index]) begin
      mask[index] = 1'b1;
      entry_written[index] = cycle;
    end
    hz_valid_mask <= #1 mask;
    index = random_below(HAZARD_ENTRIES);
    hz_rel_valid <= #1 1'b0;
    if (random_below(30) == 0 && mask[index]) begin
      hz_rel_valid <= #1 1'b1;
      hz_rel_tag   <= #1 TAG_W'(index);
    end
  end

  // ================================================================
  // Drain responders
  // ================================================================

  int frame_drains = 0;
  int index_drains = 0;

  always @(posedge clk_core) begin
    if (frame_drain_req && !frame_drain_done && random_below(4) == 0) begin
      frame_drain_done <= #1 1'b1;
      frame_drains++;
    end else if (!frame_drain_req && random_below(3) == 0) begin
      frame_drain_done <= #1 1'b0;
    end
    if (idx_drain_req && !idx_drain_done && random_below(4) == 0) begin
      idx_drain_done <= #1 1'b1;
      index_drains++;
    end else if (!idx_drain_req && random_below(3) == 0) begin
      idx_drain_done <= #1 1'b0;
    end
  end

  // ================================================================
  // Messages
  // ================================================================

  logic [1:0]   message_type [$];
  logic [127:0] message_data [$];
  int           notice_count = 0;
  int           notices_since_reset = 0;
  logic [7:0]   notice_kinds [$];
  logic         answer_abort = 1'b0;

  always @(posedge clk_core) begin
    rnot_ready <= #1 (random_below(3) != 0);
    if (core_rst)
      notices_since_reset = 0;
    if (rnot_valid && rnot_ready) begin
      message_type.push_back(rnot_type);
      message_data.push_back(rnot_data);
      if (rnot_type == MSG_NOTICE) begin
        notice_count++;
        notices_since_reset++;
        notice_kinds.push_back(rnot_data[7:0]);
      end
    end
  end

  // Answer every victim notice after a short delay
  initial begin
    forever begin
      @(posedge clk_core);
      if (rnot_valid && rnot_ready && rnot_type == MSG_NOTICE) begin
        repeat (5 + random_below(20)) @(posedge clk_core);
        vans_abort <= #1 answer_abort;
        vans_valid <= #1 1'b1;
        @(posedge clk_core);
        vans_valid <= #1 1'b0;
      end
    end
  end

  // ================================================================
  // Victim segment image
  // ================================================================

  typedef struct {
    int          page;
    int          word;
    int          slot;
    int          words;
    logic [63:0] key;
    int          len;
    int          hint;
    logic        crc_good;
    logic        dead;
    logic        affected;
  } record_t;

  record_t     records [$];
  logic [63:0] image [int];
  logic [15:0] slot_table [int][32];
  int          slot_used [int];
  logic [255:0] dram [longint];
  logic        map_bits [int];

  function automatic int word_index(input int page, input int word);
    return page * 2048 + word;
  endfunction

  function automatic logic [63:0] image_word(input int page, input int word);
    int index;
    index = word_index(page, word);
    if (image.exists(index))
      return image[index];
    return '0;
  endfunction

  // Lay records out like a head does, across the pages of each range
  // CRC-32C update over one record word, bytes in order, reflected
  function automatic logic [31:0] crc32c_word(input logic [31:0] crc, input logic [63:0] word);
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      crc = crc ^ {24'd0, word[8*byte_index +: 8]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? ((crc >> 1) ^ 32'h82F63B78) : (crc >> 1);
    end
    return crc;
  endfunction

  task automatic build_range(input int first_page, input int last_page, input int crc_bad_every,
                             input int big_every);
    int page;
    int word;
    page = first_page;
    word = 0;
    slot_used[page] = 0;
    forever begin
      record_t     rec;
      int          value_words;
      int          target;
      int          total;
      int          end_page;
      int          end_word;
      logic [31:0] crc;
      logic [63:0] words [$];

      if ((!dense && random_below(60) == 0) || slot_used[page] == 32 || word >= 2039) begin
        if (page == last_page)
          break;
        page++;
        word = 0;
        slot_used[page] = 0;
        continue;
      end
      if (dense) begin
        rec.len = 512 + random_below(3585);
      end else begin
        rec.len = (big_every != 0 && random_below(big_every) == 0) ? 3000 + random_below(1097)
                                                                    : random_below(700);

        // Often end so that the next record would start at word 2038 or 2039
        target = 2038 + random_below(2);
        if (page != last_page && target - word >= 3 && target - word <= 515 && random_below(4) == 0)
          rec.len = (target - word - 3) * 8 - random_below(8);
      end
      if (rec.len < 0)
        rec.len = 0;
      value_words = (rec.len + 7) / 8;
      total     = 3 + value_words;
      end_page  = page + (word + total - 1) / 2040;
      if (end_page > last_page) begin
        if (page == last_page)
          break;
        page++;
        word = 0;
        slot_used[page] = 0;
        continue;
      end
      rec.page     = page;
      rec.word     = word;
      rec.slot     = slot_used[page];
      rec.words    = total;
      rec.key      = {$random(seed), $random(seed)};
      if (!dense && random_below(30) == 0)
        rec.key = '0;
      if (!dense && random_below(10) == 0)
        rec.key[63:48] = 16'hDEAD;
      rec.hint     = random_below(4);
      rec.crc_good = !(crc_bad_every != 0 && random_below(crc_bad_every) == 0);
      rec.dead     = !dense && (random_below(25) == 0);
      rec.affected = 1'b0;

      words.push_back(rec.key);
      words.push_back({$random(seed), 7'd0, 1'b1, 6'd0, 2'(rec.hint), 3'd0, 13'(rec.len)});
      for (int index = 0; index < value_words; index++) begin
        logic [63:0] value;
        value = {$random(seed), $random(seed)};
        for (int byte_index = 0; byte_index < 8; byte_index++) begin
          if (index * 8 + byte_index >= rec.len)
            value[8*byte_index +: 8] = 8'h00;
        end
        words.push_back(value);
      end
      crc = 32'hFFFFFFFF;
      for (int index = 0; index < words.size(); index++)
        crc = crc32c_word(crc, words[index]);
      crc = ~crc;
      if (!rec.crc_good)
        crc = crc ^ 32'h1;
      words.push_back({31'd0, rec.dead, crc});

      for (int index = 0; index < total; index++) begin
        int position;
        position = word + index;
        image[word_index(page + position / 2040, position % 2040)] = words[index];
      end
      slot_table[page][rec.slot] = {1'b1, rec.dead, 3'd0, 11'(word)};
      slot_used[page]++;
      if (dense || random_below(5) != 0)
        map_bits[page * 16 + word / 128] = 1'b1;
      records.push_back(rec);

      end_word = word + total;
      while (end_word >= 2040 && page < end_page) begin
        page++;
        end_word -= 2040;
        slot_used[page] = 0;
      end
      word = end_word;
    end
  endtask

  task automatic build_victim(input int segment, input int crc_bad_every, input int big_every,
                              input int first0, input int last0, input int first1, input int last1);
    records.delete();
    image.delete();
    slot_table.delete();
    slot_used.delete();
    map_bits.delete();
    if (first0 >= 0)
      build_range(first0, last0, crc_bad_every, big_every);
    if (first1 >= 0)
      build_range(first1, last1, crc_bad_every, big_every);

    // Window lines of both halves in memory
    for (int half = 0; half < 2; half++) begin
      for (int line = 0; line < 512; line++) begin
        logic [255:0] bits;
        for (int bit_index = 0; bit_index < 256; bit_index++) begin
          int page;
          page = half * 8192 + (line * 256 + bit_index) / 16;
          bits[bit_index] = map_bits.exists(page * 16 + (line * 256 + bit_index) % 16);
        end
        dram[(longint'(MAP_BASE) + longint'((segment * 2 + half)) * 16384) / 32 + line] = bits;
      end
    end
  endtask

  function automatic logic record_live(input record_t rec);
    return map_bits.exists(rec.page * 16 + rec.word / 128) && (rec.key[63:48] != 16'hDEAD);
  endfunction

  // ================================================================
  // Victim page sender
  // ================================================================

  int truncate_page = -1;
  int truncate_beat = 0;
  int order_before  = -1;
  int corrupt_page  = -1;

  task automatic send_beat(input logic [255:0] data, input logic [36:0] user, input logic last);
    while (!dense && random_below(6) == 0)
      @(posedge clk_core);
    vic_tdata <= #1 data;
    vic_tuser <= #1 user;
    vic_tlast <= #1 last;
    vic_tvalid <= #1 1'b1;
    @(posedge clk_core);
    while (!vic_tready)
      @(posedge clk_core);
    vic_tvalid <= #1 1'b0;
  endtask

  // Words at the start of a page that belong to a record of the page before
  function automatic int carried_words(input int page);
    foreach (records[index])
      if (records[index].page == page - 1 && records[index].word + records[index].words > 2040)
        return records[index].word + records[index].words - 2040;
    return 0;
  endfunction

  task automatic send_page(input int segment, input int page, input int last_beat);
    int carried;
    carried = carried_words(page);
    for (int beat = 0; beat <= last_beat; beat++) begin
      logic [255:0] data;
      if (beat < 510) begin
        for (int word = 0; word < 4; word++)
          data[64*word +: 64] = image_word(page, beat * 4 + word);
      end else begin
        for (int slot = 0; slot < 16; slot++) begin
          int index;
          index = (beat - 510) * 16 + slot;
          data[16*slot +: 16] = (index < slot_used[page]) ? slot_table[page][index] : 16'h0;
        end
        if (page == corrupt_page && beat == 510)
          data[15] = ~data[15];
      end
      send_beat(data, {10'(carried), 13'(segment), 14'(page)}, beat == last_beat);
    end
  endtask

  int pages_sent;

  task automatic send_victim(input int segment);
    int pages [$];
    pages_sent = 0;
    foreach (slot_used[page])
      pages.push_back(page);
    pages.sort();
    foreach (pages[index]) begin
      if (pages[index] == order_before) begin
        send_page(segment + 1, pages[index], 511);
        pages_sent++;
      end
      send_page(segment, pages[index], (pages[index] == truncate_page) ? truncate_beat : 511);
      pages_sent++;
    end
  endtask

  // ================================================================
  // Head model and record checks
  // ================================================================

  int           delivered = 0;
  int           delivered_good = 0;
  logic         seen [int];
  logic [63:0]  collected [$];
  logic [LOC_W-1:0] current_old;
  logic [KEY_W-1:0] current_key;
  logic [LEN_W-1:0] current_len;
  logic [2:0]       current_head;
  logic             in_record = 1'b0;
  int               corrupt_expect = 0;

  always @(posedge clk_core) begin
    logic [NUM_HEADS-1:0] ready;
    for (int head = 0; head < NUM_HEADS; head++)
      ready[head] = dense || (random_below(5) != 0);
    rloc_ready <= #1 ready;
  end

  function automatic int find_record(input logic [LOC_W-1:0] old);
    foreach (records[index]) begin
      if (records[index].page == int'(old[18:5]) && records[index].slot == int'(old[4:0]))
        return index;
    end
    return -1;
  endfunction

  always @(posedge clk_core) begin
    if (core_rst)
      in_record = 1'b0;
    if (rloc_valid && rloc_ready[rloc_head]) begin
      if (rloc_first) begin
        if (in_record)
          fail("first beat inside a record");
        in_record    = 1'b1;
        current_old  = rloc_old;
        current_key  = rloc_key;
        current_len  = rloc_len;
        current_head = rloc_head;
        collected.delete();
        for (int word = int'(rloc_src_word); word < 4; word++)
          collected.push_back(rloc_data[64*word +: 64]);
      end else begin
        if (!in_record)
          fail("beat outside a record");
        if (rloc_old != current_old || rloc_key != current_key || rloc_len != current_len
            || rloc_head != current_head)
          fail("record fields changed inside a record");
        for (int word = 0; word < 4; word++)
          collected.push_back(rloc_data[64*word +: 64]);
      end
      if (rloc_last) begin
        int index;
        in_record = 1'b0;
        delivered++;
        index = find_record(current_old);
        if (index < 0) begin
          fail($sformatf("unknown record at %h", current_old));
        end else begin
          record_t rec;
          rec = records[index];
          if (seen.exists(index))
            fail($sformatf("record %0d delivered twice", index));
          seen[index] = 1'b1;
          if (rloc_crc_ok) begin
            delivered_good++;
            if (!rec.crc_good || rec.dead || !record_live(rec) || rec.affected)
              fail($sformatf("record %0d passed but should not (page %0d word %0d)", index,
                             rec.page, rec.word));
            if (current_old[31:19] != victim_seg)
              fail("old location segment");
            if (int'(current_len) != rec.len || current_key != rec.key
                || int'(current_head) != rec.hint % NUM_HEADS)
              fail($sformatf("record %0d fields", index));
            if (collected.size() < rec.words - 1 || collected.size() > rec.words + 2)
              fail($sformatf("record %0d beat count", index));
            for (int word = 0; word < rec.words - 1; word++) begin
              logic [63:0] expected;
              int position;
              position = rec.word + word;
              expected = image_word(rec.page + position / 2040, position % 2040);
              if (corrupt_expect != 0 && delivered_good == corrupt_expect && word == 0)
                expected = ~expected;
              if (word < collected.size() && collected[word] !== expected) begin
                fail($sformatf("record %0d word %0d data", index, word));
                break;
              end
            end
          end else begin
            if (rec.crc_good && !rec.dead && !rec.affected)
              fail($sformatf("record %0d cancelled but good", index));
          end
        end
      end
    end
  end

  // ================================================================
  // AXI4 slave model
  // ================================================================

  typedef struct {
    longint address;
    int     beat;
  } burst_t;

  burst_t read_queue [$];
  burst_t write_queue [$];
  int     write_responses = 0;
  int     outstanding_reads = 0;
  int     outstanding_writes = 0;
  int     inject_rresp = -1;
  int     read_beats = 0;
  int     strobe_off_beats = 0;

  always @(posedge clk_fab) begin
    if (fab_rst) begin
      read_queue.delete();
      write_queue.delete();
      write_responses = 0;
      outstanding_reads = 0;
      outstanding_writes = 0;
      axi_arready <= #1 1'b0;
      axi_awready <= #1 1'b0;
      axi_wready <= #1 1'b0;
      axi_rvalid <= #1 1'b0;
      axi_bvalid <= #1 1'b0;
    end else begin
      // Read address
      if (axi_arvalid && axi_arready) begin
        burst_t burst;
        if (axi_arlen != 8'd15 || axi_arsize != 3'd5 || axi_arburst != 2'b01 || axi_arid != 4'd0)
          fail("AR attributes");
        burst.address = longint'(axi_araddr);
        burst.beat    = 0;
        read_queue.push_back(burst);
        outstanding_reads++;
        if (outstanding_reads > 2)
          fail("more than two reads outstanding");
      end
      axi_arready <= #1 (random_below(3) == 0);

      // Read data
      if (axi_rvalid && axi_rready) begin
        read_queue[0].beat++;
        if (read_queue[0].beat == 16) begin
          void'(read_queue.pop_front());
          outstanding_reads--;
        end
      end
      if (axi_rvalid && axi_rready)
        read_beats++;
      if (!axi_rvalid || axi_rready) begin
        if (read_queue.size() != 0 && random_below(4) != 0) begin
          axi_rvalid <= #1 1'b1;
          axi_rdata  <= #1 dram[(read_queue[0].address / 32) + read_queue[0].beat];
          axi_rlast  <= #1 (read_queue[0].beat == 15);
          axi_rresp  <= #1 (read_beats == inject_rresp) ? 2'b10 : 2'b00;
          axi_rid    <= #1 4'd0;
        end else begin
          axi_rvalid <= #1 1'b0;
        end
      end

      // Write address and data
      if (axi_awvalid && axi_awready) begin
        burst_t burst;
        if (axi_awlen != 8'd15 || axi_awsize != 3'd5 || axi_awburst != 2'b01 || axi_awid != 4'd0)
          fail("AW attributes");
        burst.address = longint'(axi_awaddr);
        burst.beat    = 0;
        write_queue.push_back(burst);
        outstanding_writes++;
        if (outstanding_writes > 2)
          fail("more than two writes outstanding");
      end
      axi_awready <= #1 (random_below(3) == 0);
      if (axi_wvalid && axi_wready) begin
        if (write_queue.size() == 0)
          fail("write data before its address");
        else begin
          if (axi_wstrb == '1) begin
            if (axi_wdata != '0)
              fail("write data not zero");
            dram[(write_queue[0].address / 32) + write_queue[0].beat] = axi_wdata;
          end else begin
            strobe_off_beats++;
          end
          if (axi_wlast != (write_queue[0].beat == 15))
            fail("wlast position");
          write_queue[0].beat++;
          if (write_queue[0].beat == 16) begin
            void'(write_queue.pop_front());
            write_responses++;
          end
        end
      end
      axi_wready <= #1 (random_below(2) == 0);
      if (axi_bvalid && axi_bready) begin
        axi_bvalid <= #1 1'b0;
        outstanding_writes--;
      end else if (!axi_bvalid && write_responses != 0 && random_below(3) == 0) begin
        axi_bvalid <= #1 1'b1;
        axi_bresp <= #1 2'b00;
        write_responses--;
      end
    end
  end

  // Reads of one exchange must come back in line order
  always @(posedge clk_core) begin
    if (bm_load_valid && bm_load_data !== dram[(longint'(win_addr) / 32) + bm_load_line])
      fail($sformatf("window line %0d data", bm_load_line));
  end

  // ================================================================
  // Port rules
  // ================================================================

  always @(posedge clk_core) begin
    if (core_rst && vic_tready)
      fail("vic_tready high in reset");
    if (!core_rst && $isunknown({vic_tready, rloc_valid, rnot_valid, win_req, victim_done,
                                 victim_abort, frame_drain_req, idx_drain_req}))
      fail("control output unknown after reset");
  end

  always @(posedge clk_fab) begin
    if (!fab_rst && $isunknown({axi_awvalid, axi_wvalid, axi_arvalid, axi_rready, axi_bready,
                                axi_awaddr, axi_araddr, axi_wstrb, axi_wlast}))
      fail("AXI output unknown after reset");
  end

  // ================================================================
  // Relocation rate
  // ================================================================

  // Cycle of the first beat of every page taken on vic_
  longint page_start [$];
  int     vic_beat = 0;

  always @(posedge clk_core) begin
    if (core_rst) begin
      vic_beat = 0;
    end else if (vic_tvalid && vic_tready) begin
      if (vic_beat == 0)
        page_start.push_back(cycle);
      vic_beat = vic_tlast ? 0 : vic_beat + 1;
    end
  end

  // ================================================================
  // Victim runs
  // ================================================================

  int done_count  = 0;
  int abort_count = 0;

  always @(posedge clk_core) begin
    if (victim_done)
      done_count++;
    if (victim_abort)
      abort_count++;
  end

  task automatic run_victim(input string name, input int segment, input logic expect_done,
                            input int expect_notices);
    int start_done;
    int start_abort;
    int start_notices;
    int start_messages;
    int good;
    int live_good;
    logic got_victim;

    start_done     = done_count;
    start_abort    = abort_count;
    start_notices  = notice_count;
    start_messages = message_type.size();
    delivered      = 0;
    delivered_good = 0;
    seen.delete();

    @(posedge clk_core);
    victim_seg <= #1 13'(segment);
    victim_score <= #1 15'(1000 + segment);
    victim_valid <= #1 1'b1;
    @(posedge clk_core);
    while (!victim_ready)
      @(posedge clk_core);
    victim_valid <= #1 1'b0;

    got_victim = 1'b0;
    while (!got_victim) begin
      @(posedge clk_core);
      for (int index = start_messages; index < message_type.size(); index++) begin
        if (message_type[index] == MSG_VICTIM) begin
          got_victim = 1'b1;
          if (message_data[index][12:0] != 13'(segment) || message_data[index][30:16] != 15'(1000 + segment))
            fail("victim message fields");
        end
      end
    end

    send_victim(segment);
    repeat (random_below(50)) @(posedge clk_core);
    vend_seg <= #1 13'(segment);
    vend_pages <= #1 15'(pages_sent);
    vend_valid <= #1 1'b1;
    @(posedge clk_core);
    vend_valid <= #1 1'b0;

    while (done_count == start_done && abort_count == start_abort)
      @(posedge clk_core);
    repeat (20) @(posedge clk_core);

    if (expect_done && done_count == start_done)
      fail($sformatf("%s: no victim done", name));
    if (!expect_done && abort_count == start_abort)
      fail($sformatf("%s: no victim abort", name));
    if (int'(stat_victim_errors) != notices_since_reset)
      fail($sformatf("%s: victim error count %0d, %0d notices", name, stat_victim_errors,
                     notices_since_reset));
    if (notice_count - start_notices != expect_notices)
      fail($sformatf("%s: %0d notices, expected %0d", name, notice_count - start_notices,
                     expect_notices));

    // Victim done carries the page count and follows every record
    if (expect_done) begin
      logic found;
      found = 1'b0;
      for (int index = start_messages; index < message_type.size(); index++) begin
        if (message_type[index] == MSG_VICTIM_DONE) begin
          found = 1'b1;
          if (message_data[index][12:0] != 13'(segment) || int'(message_data[index][46:32]) != pages_sent)
            fail($sformatf("%s: victim done fields", name));
        end
      end
      if (!found)
        fail($sformatf("%s: victim done message missing", name));
    end

    // Every good live record outside the damaged part was relocated
    good = 0;
    live_good = 0;
    foreach (records[index]) begin
      if (records[index].crc_good && !records[index].dead && !records[index].affected
          && record_live(records[index])) begin
        live_good++;
        if (expect_done && !seen.exists(index))
          fail($sformatf("%s: record %0d (page %0d word %0d) missing", name, index,
                         records[index].page, records[index].word));
      end
    end

    // Written-back halves are zero
    if (expect_done) begin
      for (int half = 0; half < 2; half++) begin
        logic taken;
        taken = 1'b0;
        foreach (slot_used[page])
          if (page / 8192 == half)
            taken = 1'b1;
        if (taken) begin
          for (int line = 0; line < 512; line++) begin
            if (dram[(longint'(MAP_BASE) + longint'(segment * 2 + half) * 16384) / 32 + line] != '0) begin
              fail($sformatf("%s: half %0d line %0d not written back", name, half, line));
              break;
            end
          end
        end
      end
    end

    $display("%s: %0d records, %0d live and good, %0d delivered, %0d passed, %0d notices",
             name, records.size(), live_good, delivered, delivered_good,
             notice_count - start_notices);
  endtask

  // Mark records with a word at or past a position of a page
  task automatic mark_affected(input int page, input int word);
    foreach (records[index]) begin
      int last_position;
      last_position = records[index].word + records[index].words - 1;
      for (int position = records[index].word; position <= last_position; position++) begin
        if (records[index].page + position / 2040 == page && position % 2040 >= word)
          records[index].affected = 1'b1;
      end
    end
  endtask

  // ================================================================
  // Sequence
  // ================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("corrupt=%d", corrupt_expect));
    void'($value$plusargs("rate_overhead=%f", rate_overhead));

    vic_tdata = '0;
    vic_tuser = '0;
    vic_tlast = 1'b0;
    repeat (20) @(posedge clk_fab);
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    repeat (10) @(posedge clk_core);

    // Normal victim across both halves, with a record spanning the half boundary
    build_victim(100, 0, 8, 0, 3, 8190, 8193);
    run_victim("normal", 100, 1'b1, 0);
    if (frame_drains != 2 || index_drains != 2)
      fail($sformatf("drains %0d %0d", frame_drains, index_drains));

    // Wrong CRCs: one notice each, skip continues
    build_victim(200, 6, 0, 5, 8, -1, -1);
    begin
      int expected;
      expected = 0;
      foreach (records[index])
        if (!records[index].crc_good && !records[index].dead && record_live(records[index]))
          expected++;
      run_victim("crc", 200, 1'b1, expected);
    end

    // Truncated page
    build_victim(300, 0, 0, 10, 13, -1, -1);
    // Cut the page after the length word of the record it hands to page 12
    truncate_page = 11;
    truncate_beat = 200;
    foreach (records[index])
      if (records[index].page == 11 && records[index].word + records[index].words > 2040)
        truncate_beat = (records[index].word + 1) / 4 + 1;
    if (truncate_beat > 509)
      truncate_beat = 509;
    mark_affected(11, 4 * (truncate_beat + 1));
    foreach (records[index])
      if (records[index].page == 11 && records[index].word + records[index].words > 2040)
        records[index].affected = 1'b1;
    run_victim("truncated", 300, 1'b1, 1);
    truncate_page = -1;

    // Page of another segment
    build_victim(400, 0, 0, 20, 23, -1, -1);
    order_before = 22;
    foreach (records[index])
      if (records[index].page == 21 && records[index].word + records[index].words > 2040)
        records[index].affected = 1'b1;
    run_victim("order", 400, 1'b1, 1);
    order_before = -1;

    // Slot table disagrees with the records
    build_victim(500, 0, 0, 30, 32, -1, -1);
    corrupt_page = 31;
    foreach (records[index])
      if (records[index].page == 31 && records[index].word + records[index].words > 2040)
        records[index].affected = 1'b1;
    run_victim("framing", 500, 1'b1, 1);
    corrupt_page = -1;

    // AXI error on the first window line
    build_victim(600, 0, 0, 40, 41, -1, -1);
    inject_rresp = read_beats + 3;
    mark_affected(records[0].page, 0);
    run_victim("axi", 600, 1'b1, 1);
    inject_rresp = -1;

    // Fab reset in the middle of a window load
    build_victim(700, 0, 0, 50, 52, -1, -1);
    fork
      begin
        while (!(bm_load_valid && bm_load_line == 9'd100))
          @(posedge clk_core);
        fab_rst_n = 1'b0;
        repeat (16) @(posedge clk_fab);
        fab_rst_n = 1'b1;
      end
      run_victim("fab_reset", 700, 1'b1, 0);
    join

    // Core reset alone in a window load and in a write-back, then a clean victim
    for (int write = 0; write < 2; write++) begin
      int start_strobes;
      start_strobes = strobe_off_beats;
      // The reset needs a window exchange, so the victim must hold a record
      do
        build_victim(1000 + write, 0, 0, 80, 81, -1, -1);
      while (records.size() == 0);
      seen.delete();
      @(posedge clk_core);
      victim_seg   <= #1 13'(1000 + write);
      victim_valid <= #1 1'b1;
      @(posedge clk_core);
      while (!victim_ready)
        @(posedge clk_core);
      victim_valid <= #1 1'b0;
      fork
        begin
          send_victim(1000 + write);
          vend_seg   <= #1 13'(1000 + write);
          vend_pages <= #1 15'(pages_sent);
          vend_valid <= #1 1'b1;
          @(posedge clk_core);
          vend_valid <= #1 1'b0;
        end
        begin
          while (!(win_req && win_write == 1'(write) && (write == 0 ? (bm_load_valid && bm_load_line == 9'd64)
                                                                 : axi_wvalid)))
            @(posedge clk_core);
          repeat (write * 3) @(posedge clk_fab);
          core_rst_n = 1'b0;
          repeat (16) @(posedge clk_fab);
          repeat (16) @(posedge clk_core);
          core_rst_n = 1'b1;
        end
      join
      repeat (200) @(posedge clk_core);
      if (write == 1 && strobe_off_beats == start_strobes)
        fail("write burst after a core reset kept its strobes");
      if (stat_victim_busy)
        fail("victim still busy after a core reset");
      build_victim(1100 + write, 0, 8, 84, 86, -1, -1);
      run_victim(write == 0 ? "core_reset_load" : "core_reset_write", 1100 + write, 1'b1, 0);
    end

    // Fab reset in the middle of a write-back
    build_victim(1200, 0, 0, 90, 91, -1, -1);
    fork
      begin
        while (!(win_req && win_write && axi_wvalid))
          @(posedge clk_core);
        fab_rst_n = 1'b0;
        repeat (16) @(posedge clk_fab);
        repeat (16) @(posedge clk_core);
        fab_rst_n = 1'b1;
      end
      run_victim("fab_reset_write", 1200, 1'b1, 0);
    join

    // Abort after a CRC error
    build_victim(800, 2, 0, 60, 62, -1, -1);
    foreach (records[index]) begin
      if (record_live(records[index]) && !records[index].dead && records[index].crc_good) begin
        int position;
        position = records[index].word + records[index].words - 1;
        image[word_index(records[index].page + position / 2040, position % 2040)] ^= 64'h1;
        records[index].crc_good = 1'b0;
        break;
      end
    end
    answer_abort = 1'b1;
    run_victim("abort", 800, 1'b0, 1);
    answer_abort = 1'b0;

    // Still working after the abort
    build_victim(900, 0, 8, 70, 72, -1, -1);
    run_victim("after_abort", 900, 1'b1, 0);

    // Full rate: live records of 512 B to 4 KiB, no gaps on vic_, heads
    // always ready. The first page also waits for the window load.
    dense = 1'b1;
    build_victim(1300, 0, 0, 100, 109, -1, -1);
    page_start.delete();
    run_victim("rate", 1300, 1'b1, 0);
    dense = 1'b0;
    begin
      int  pages;
      int  page_records;
      real per_page;
      pages = page_start.size() - 1;
      page_records = 0;
      foreach (records[index])
        if (records[index].page > 100 && records[index].page < 100 + pages)
          page_records++;
      per_page = real'(page_start[pages] - page_start[1]) / real'(pages - 1);
      $display("rate: %0.1f cycles per page over %0d pages, %0.1f records per page", per_page,
               pages - 1, real'(page_records) / real'(pages - 1));
      if (per_page > 512.0 + rate_overhead * real'(page_records) / real'(pages - 1))
        fail($sformatf("relocation rate %0.1f cycles per page", per_page));
    end

    $display("hazard waits with entries in flight: %0d", hazard_waits);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2_000_000_000;
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
