// ----------------------------------------------------------------
// otaru_tb.sv  Self-checking top-level testbench of otaru
// ----------------------------------------------------------------

// Bench arithmetic mixes widths and timing on purpose
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off ZERODLY */
/* verilator lint_off SIDEEFFECT */

`timescale 1ns/1ps

module otaru_tb;

  import otaru_model::*;
  import otaru_tb_pkg::*;

  // ----------------------------------------------------------------
  // Ports of the block
  // ----------------------------------------------------------------

  logic         clk_core = 0;
  logic         clk_fab = 0;
  logic         core_rst_n = 0;
  logic         fab_rst_n = 0;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  logic [255:0] put_tdata = '0;
  logic [31:0]  put_tkeep = '0;
  logic         put_tlast = 0;
  logic         put_tvalid = 0;
  logic         put_tready;

  logic [127:0] idx_tdata;
  logic [1:0]   idx_tuser;
  logic         idx_tvalid;
  logic         idx_tready = 1;

  logic [255:0] page_tdata;
  logic [36:0]  page_tuser;
  logic         page_tlast;
  logic         page_tvalid;
  logic         page_tready = 1;

  logic [255:0] vic_tdata = '0;
  logic [36:0]  vic_tuser = '0;
  logic         vic_tlast = 0;
  logic         vic_tvalid = 0;
  logic         vic_tready;

  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

`ifdef BENCH_REORDER
  otaru_tb_axi memory (.*);

  otaru dut (.*);
`else
  otaru dut (.*);

  otaru_tb_axi memory (.*);
`endif

  // ----------------------------------------------------------------
  // Run settings
  // ----------------------------------------------------------------

  string       test_name = "workload";
  int          seed = 1;
  real         core_period = 0.952;
  real         fab_period = 1.428;
  real         fab_phase;
  int          watchdog_cycles = 300000;
  localparam logic [39:0] MAP_BASE = 40'h12_3456_C000;
  localparam int          TIMESTAMP = 1000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    seed = run_seed();
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("heads=%d", num_heads));
    verbose = $test$plusargs("verbose");
    fab_phase = 0.1 + (seed % 97) * 0.0131;
    map_base_for_pack = MAP_BASE;
    board.clear_epoch();
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(fab_phase);
        forever #(fab_period / 2.0) clk_fab = ~clk_fab;
      end
    join_none
  end

  // ----------------------------------------------------------------
  // Drivers and sinks
  // ----------------------------------------------------------------

  packet       put_queue [$];
  packet       put_urgent [$];
  packet       put_current;
  packet       reset_queue [$];
  int          put_index;
  int          put_gap;
  bit          put_hold;
  int          put_outstanding_max;

  vic_page     vic_queue [$];
  vic_page     vic_current;
  int          vic_index;
  int          vic_pages_sent;

  int          idx_ready_percent = 100;
  int          page_ready_percent = 100;
  bit          idx_hold;
  bit          page_hold;

  random_stream sink_random;

  logic         s_put_tready;
  logic [127:0] s_idx_tdata;
  logic [1:0]   s_idx_tuser;
  logic         s_idx_tvalid;
  logic [255:0] s_page_tdata;
  logic [36:0]  s_page_tuser;
  logic         s_page_tlast;
  logic         s_page_tvalid;
  logic         s_vic_tready;
  bit           idx_stall;
  bit           page_stall;

  page_image   page_current;
  logic [36:0] page_current_user;
  int          page_beat_count;
  int          page_first_cycle;

  int          core_edges;
  int          release_cycle = -100000;
  int          last_activity;
  int          idx_transfers;
  int          page_transfers;
  int          put_transfers;
  int          vic_transfers;
  int          next_segment = 16;
  int          key_serial;

  // Handshakes at the rising edge, judged on values sampled at the falling edge
  task automatic core_edge();
    if (put_tvalid && s_put_tready) begin
      put_transfers++;
      if (core_cycle - release_cycle < 2048)
        fail($sformatf("put_ transfer %0d cycles after core reset, during the segment table clear", core_cycle - release_cycle));
      put_beat_taken();
    end
    if (s_idx_tvalid && idx_tready) begin
      idx_transfers++;
      last_activity = core_cycle;
      if (verbose)
        note($sformatf("idx type %0d data %032h", s_idx_tuser, s_idx_tdata));
      board.idx_message(s_idx_tdata, s_idx_tuser);
    end
    if (s_page_tvalid && page_tready) begin
      page_transfers++;
      last_activity = core_cycle;
      page_beat_taken();
    end
    if (vic_tvalid && s_vic_tready) begin
      vic_transfers++;
      vic_beat_taken();
    end
    idx_stall = s_idx_tvalid && !idx_tready;
    page_stall = s_page_tvalid && !page_tready;
  endtask

  task automatic core_sample();
    if (core_rst_n && idx_stall && (idx_tvalid !== 1'b1 || idx_tdata !== s_idx_tdata || idx_tuser !== s_idx_tuser))
      fail("idx_tvalid or payload changed before the transfer");
    if (core_rst_n && page_stall && (page_tvalid !== 1'b1 || page_tdata !== s_page_tdata || page_tuser !== s_page_tuser
                                     || page_tlast !== s_page_tlast))
      fail("page_tvalid or payload changed before the transfer");
    s_put_tready = put_tready;
    s_idx_tdata = idx_tdata;
    s_idx_tuser = idx_tuser;
    s_idx_tvalid = idx_tvalid;
    s_page_tdata = page_tdata;
    s_page_tuser = page_tuser;
    s_page_tlast = page_tlast;
    s_page_tvalid = page_tvalid;
    s_vic_tready = vic_tready;
    if (!core_rst_n) begin
      s_put_tready = 0;
      s_idx_tvalid = 0;
      s_page_tvalid = 0;
      s_vic_tready = 0;
    end
  endtask

  // Both draws are taken every cycle, held or not
  task automatic core_drive();
    int idx_draw;
    int page_draw;
    idx_draw = sink_random.range(99);
    page_draw = sink_random.range(99);
    idx_tready = !idx_hold && (idx_draw < idx_ready_percent);
    page_tready = !page_hold && (page_draw < page_ready_percent);

    // Put stream; the host is in reset with the block
    if (!core_rst_n) begin
      put_tvalid = 0;
    end else begin
      if (put_current == null) begin
        if (put_gap > 0) begin
          put_gap--;
        end else if (put_urgent.size() != 0) begin
          put_current = put_urgent.pop_front();
          put_index = 0;
        end else if (put_queue.size() != 0 && !put_hold) begin
          put_current = put_queue.pop_front();
          put_index = 0;
        end
      end
      if (put_current != null && put_index == put_current.stall_beat && put_current.stall_cycles > 0) begin
        put_current.stall_cycles--;
        put_tvalid = 0;
      end else if (put_current != null) begin
        put_tvalid = 1;
        put_tdata = put_current.data[put_index];
        put_tkeep = put_current.keep[put_index];
        put_tlast = put_current.last[put_index];
      end else begin
        put_tvalid = 0;
      end
    end

    // Victim pages
    if (!core_rst_n) begin
      vic_tvalid = 0;
    end else begin
      if (vic_current == null && vic_queue.size() != 0) begin
        vic_current = vic_queue.pop_front();
        vic_index = 0;
      end
      if (vic_current != null) begin
        vic_tvalid = 1;
        vic_tdata = vic_current.image.beats[vic_index];
        vic_tuser = {vic_current.carried, vic_current.address};
        vic_tlast = (vic_index == vic_current.beats - 1);
      end else begin
        vic_tvalid = 0;
      end
    end
  endtask

  task automatic put_beat_taken();
    packet taken;
    taken = put_current;
    if (put_index == 0) begin
      taken.accept_cycle = core_cycle;
      packet_accepted(taken);
    end
    put_index++;
    if (put_index == taken.data.size()) begin
      put_gap = taken.gap;
      put_current = null;
    end
  endtask

  // The bench's view of what each packet does
  function automatic void packet_accepted(packet taken);
    if (taken.malformed)
      board.malformed_count++;
    if (taken.unknown) begin
      board.unknown_count++;
      return;
    end
    case (taken.opcode)
      OP_PUT: begin
        board.put_accepted(taken.rec);
        if (board.host_expect.size() > 32)
          fail($sformatf("%0d puts accepted with no update, hazard table overrun", board.host_expect.size()));
        if (board.host_expect.size() > put_outstanding_max)
          put_outstanding_max = board.host_expect.size();
      end
      OP_WRITE: begin
        board.register_written(taken.register_address, taken.value);
      end
      OP_READ: begin
        if (taken.expect_set)
          board.expect_readback(taken.register_address, taken.expect_value, taken.expect_mask);
        else if (taken.register_address == REG_COUNTERS)
          board.expect_readback(taken.register_address, {32'h0, 16'(board.malformed_count), 16'(board.unknown_count)}, 64'hFFFF_FFFF);
        else if (taken.register_address == REG_TIME && board.register_value(REG_TICK) != 0)
          board.expect_readback(taken.register_address, 0, 0);
        else if (taken.register_address >= REG_STATUS && taken.register_address <= REG_VICTIM)
          board.expect_readback(taken.register_address, 0, 0);
        else if (taken.register_address == REG_TIME && !board.shadow.exists(REG_TIME))
          board.expect_readback(taken.register_address, 0, 0);
        else
          board.expect_readback(taken.register_address, board.register_value(taken.register_address), '1);
      end
      OP_GRANT: board.grant_accepted(taken.segment);
      OP_FLUSH: board.flush_accepted();
      default: ;
    endcase
  endfunction

  task automatic page_beat_taken();
    if (page_beat_count == 0) begin
      page_current = new();
      page_current_user = s_page_tuser;
      page_first_cycle = core_cycle;
    end else if (s_page_tuser !== page_current_user) begin
      fail($sformatf("page_tuser changed from %010h to %010h within a page", page_current_user, s_page_tuser));
    end
    page_current.beats[page_beat_count] = s_page_tdata;
    if (s_page_tlast !== (page_beat_count == PAGE_BEATS - 1))
      fail($sformatf("page_tlast %0d on beat %0d", s_page_tlast, page_beat_count));
    page_beat_count++;
    if (page_beat_count == PAGE_BEATS || s_page_tlast) begin
      if (page_beat_count == PAGE_BEATS)
        board.page_left(page_current_user, page_current, page_first_cycle);
      page_beat_count = 0;
    end
  endtask

  task automatic vic_beat_taken();
    bit last;
    last = (vic_index == vic_current.beats - 1);
    board.victim_beat(int'(vic_current.address[13:0]), vic_index, last);
    vic_index++;
    if (last) begin
      vic_pages_sent++;
      vic_current = null;
    end
  endtask

  // ----------------------------------------------------------------
  // Clock loop of clk_core
  // ----------------------------------------------------------------

  task automatic core_loop();
    int unsigned start;
    start = run_seed();
    sink_random = new(start, STREAM_SINKS);
    forever begin
      @(posedge clk_core);
      core_cycle++;
      core_edges++;
      if (core_rst_n) begin
        core_edge();
      end else if (core_edges > 4) begin
        if (put_tready !== 1'b0 || vic_tready !== 1'b0 || idx_tvalid !== 1'b0 || page_tvalid !== 1'b0)
          fail("stream handshake signal high while core_rst_n is low");
      end
      if (core_cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        $display("put queue %0d, put_tready %0d, vic queue %0d, vic_tready %0d, victim pages taken %0d, puts outstanding %0d",
                 put_queue.size() + put_urgent.size() + (put_current != null), s_put_tready, vic_queue.size() + (vic_current != null),
                 s_vic_tready, board.victim_pages_taken, board.host_expect.size());
        $display("AXI4 read bursts %0d, write bursts %0d, last output activity at cycle %0d", axi_read_bursts, axi_write_bursts,
                 last_activity);
        $display("AXI4 arvalid %0d, rvalid %0d, rready %0d, awvalid %0d, wvalid %0d, reads outstanding at the slave %0d",
                 axi_arvalid, axi_rvalid, axi_rready, axi_awvalid, axi_wvalid, memory.reads_outstanding);
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
      end
      @(negedge clk_core);
      core_sample();
      core_drive();
    end
  endtask

`ifndef BENCH_REORDER
  initial core_loop();
`endif

  // Handshake signals fall with the reset pin, without a clock edge
  always @(negedge core_rst_n) begin
    #0.01;
    if (core_edges > 4 && (put_tready !== 1'b0 || vic_tready !== 1'b0 || idx_tvalid !== 1'b0 || page_tvalid !== 1'b0))
      fail("stream handshake signal still high just after core_rst_n fell");
  end

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  function automatic real minimum_reset();
    real core_length;
    real fab_length;
    core_length = 16.0 * core_period;
    fab_length = 16.0 * fab_period;
    return ((core_length > fab_length) ? core_length : fab_length) + 0.05;
  endfunction

  function automatic void core_reset_fall();
    core_resets++;
    board.clear_epoch();
    put_queue.delete();
    put_urgent.delete();
    put_current = null;
    put_gap = 0;
    vic_queue.delete();
    vic_current = null;
    page_beat_count = 0;
    idx_stall = 0;
    page_stall = 0;
  endfunction

  real         core_fell_at;
  real         core_rose_at;
  real         fab_fell_at;
  real         fab_rose_at;

  function automatic void core_pin_low();
    core_rst_n = 0;
    core_fell_at = $realtime;
    core_reset_fall();
    foreach (reset_queue[index])
      put_queue.push_back(reset_queue[index]);
    reset_queue.delete();
  endfunction

  function automatic void core_pin_high();
    core_rst_n = 1;
    core_rose_at = $realtime;
    release_cycle = core_cycle;
    fork
      check_first_cycle();
    join_none
  endfunction

  function automatic void fab_pin_low();
    fab_rst_n = 0;
    fab_fell_at = $realtime;
    fab_resets++;
  endfunction

  function automatic void fab_pin_high();
    fab_rst_n = 1;
    fab_rose_at = $realtime;
  endfunction

  // Reset edges are placed away from both clocks' edges
  task automatic reset_pulse(bit core, bit fab, real length);
    @(posedge clk_core);
    #(core_period * 0.3);
    if (core)
      core_pin_low();
    if (fab)
      fab_pin_low();
    #(length);
    @(posedge clk_core);
    #(core_period * 0.2);
    if (core)
      core_pin_high();
    if (fab)
      fab_pin_high();
  endtask

  // Reset ends on the fourth rising edge after release, so no vic_ transfer may complete on
  // the third, and vic_ takes transfers in the cycle after the fourth
  task automatic check_first_cycle();
    int late;
    for (int edge_count = 1; edge_count <= 2; edge_count++) begin
      @(posedge clk_core);
      @(negedge clk_core);
      #0.01;
      if (vic_tready !== 1'b0)
        fail($sformatf("vic_tready high after rising edge %0d of clk_core, a transfer would complete in core reset", edge_count));
    end
    repeat (2) @(posedge clk_core);
    @(negedge clk_core);
    #0.01;
    if (vic_tready !== 1'b1) begin
      late = 0;
      while (vic_tready !== 1'b1 && late < 5000) begin
        @(negedge clk_core);
        late++;
      end
      fail($sformatf("vic_tready low in the cycle after the end of core reset, high %0d cycles later", late));
    end
  endtask

  // The fall is placed on clk_core instead when the sweep counts clk_core cycles
  task automatic fab_reset_pulse(real length, bit on_core = 0);
    if (on_core) begin
      @(posedge clk_core);
      #(core_period * 0.3);
    end else begin
      @(posedge clk_fab);
      #(fab_period * 0.3);
    end
    fab_pin_low();
    #(length);
    @(posedge clk_fab);
    #(fab_period * 0.2);
    fab_pin_high();
  endtask

  // Each pin's edges are placed on its own clock. The core pin's fall and rise
  // follow the AXI4 pin's by the given clk_fab periods, or lead them when
  // negative, and both pins stay low for minimum_reset() after the later fall.
  task automatic reset_staggered(int fall_delay, int rise_delay);
    if (fall_delay == 0) begin
      @(posedge clk_core);
      #(core_period * 0.3);
      fab_pin_low();
      core_pin_low();
    end else if (fall_delay > 0) begin
      @(posedge clk_fab);
      #(fab_period * 0.3);
      fab_pin_low();
      #(fall_delay * fab_period);
      @(posedge clk_core);
      #(core_period * 0.3);
      core_pin_low();
    end else begin
      @(posedge clk_core);
      #(core_period * 0.3);
      core_pin_low();
      #(-fall_delay * fab_period);
      @(posedge clk_fab);
      #(fab_period * 0.3);
      fab_pin_low();
    end
    #(minimum_reset());

    if (rise_delay == 0) begin
      @(posedge clk_core);
      #(core_period * 0.2);
      core_pin_high();
      fab_pin_high();
    end else if (rise_delay > 0) begin
      @(posedge clk_fab);
      #(fab_period * 0.2);
      fab_pin_high();
      #(rise_delay * fab_period);
      @(posedge clk_core);
      #(core_period * 0.2);
      core_pin_high();
    end else begin
      @(posedge clk_core);
      #(core_period * 0.2);
      core_pin_high();
      #(-rise_delay * fab_period);
      @(posedge clk_fab);
      #(fab_period * 0.2);
      fab_pin_high();
    end
    note($sformatf("resets apart: core pin fell %0.2f and rose %0.2f clk_fab periods after the AXI4 pin, low %0.1f and %0.1f ns",
                   (core_fell_at - fab_fell_at) / fab_period, (core_rose_at - fab_rose_at) / fab_period,
                   core_rose_at - core_fell_at, fab_rose_at - fab_fell_at));
  endtask

  task automatic start_run(real length = -1.0);
    if (length < 0)
      length = minimum_reset() * 2;
    #(length);
    @(posedge clk_core);
    #(core_period * 0.2);
    core_rst_n = 1;
    fab_rst_n = 1;
    release_cycle = core_cycle;
    check_first_cycle();
  endtask

  // Both return half a cycle before the rising edge that takes the next vic_
  // beat, or the next read or write burst
  task automatic wait_vic_beat(int timeout = 20000);
    for (int waited = 0; waited < timeout; waited++) begin
      @(negedge clk_core);
      #0.01;
      if (core_rst_n && vic_tvalid && s_vic_tready)
        return;
    end
    fail($sformatf("no vic_ beat taken in %0d cycles", timeout));
  endtask

  task automatic wait_burst(bit write, int timeout = 20000);
    for (int waited = 0; waited < timeout; waited++) begin
      @(negedge clk_fab);
      #0.01;
      if (fab_rst_n && (write ? (memory.s_awvalid && memory.axi_awready) : (memory.s_arvalid && memory.axi_arready)))
        return;
    end
    if (write)
      fail($sformatf("no write burst in %0d clk_fab cycles", timeout));
    else
      fail($sformatf("no read burst in %0d clk_fab cycles", timeout));
  endtask

  // ----------------------------------------------------------------
  // Traffic helpers
  // ----------------------------------------------------------------

  function automatic void send(packet item, int gap = 0);
    item.gap = gap;
    put_queue.push_back(item);
  endfunction

  function automatic void send_urgent(packet item);
    put_urgent.push_back(item);
  endfunction

  function automatic word_t new_key();
    key_serial++;
    return {host_random.next(), 16'(key_serial), 16'hC0DE};
  endfunction

  function automatic packet put(word_t key, int hint, int length, bit keep_holes = 0);
    return put_packet(random_record(key, hint, length), keep_holes);
  endfunction

  // Key first, then length, whatever order a simulator gives arguments
  function automatic packet new_put(int hint, int max_length);
    word_t key;
    int length;
    key = new_key();
    length = host_random.range(max_length);
    return put(key, hint, length);
  endfunction

  function automatic void configure(int grants);
    send(write_packet(REG_TICK, 0));
    send(write_packet(REG_TIME, TIMESTAMP));
    send(write_packet(REG_MAP_BASE, 64'(MAP_BASE)));
    send(write_packet(REG_IDLE_SEAL, 0));
    for (int index = 0; index < grants; index++)
      send(grant_packet(next_segment++));
  endfunction

  function automatic void grant(int count);
    for (int index = 0; index < count; index++)
      send(grant_packet(next_segment++));
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_sent(int timeout = 200000);
    int limit;
    limit = core_cycle + timeout;
    while ((put_queue.size() != 0 || put_urgent.size() != 0 || put_current != null) && core_cycle < limit)
      @(posedge clk_core);
    if (core_cycle >= limit)
      fail($sformatf("put stream stalled with %0d packets left", put_queue.size() + put_urgent.size()));
  endtask

  task automatic wait_quiet(int quiet = 1500, int timeout = 200000);
    int limit;
    limit = core_cycle + timeout;
    wait_sent(timeout);
    while (core_cycle - last_activity < quiet && core_cycle < limit)
      @(posedge clk_core);
    if (core_cycle >= limit)
      fail("outputs never went quiet");
  endtask

  task automatic wait_readbacks(int timeout = 20000);
    int limit;
    wait_sent();
    limit = core_cycle + timeout;
    while (board.readbacks.size() != 0 && core_cycle < limit)
      @(posedge clk_core);
    if (board.readbacks.size() != 0)
      fail($sformatf("register %02h read never answered", board.readbacks[0].register_address));
  endtask

  task automatic wait_victim(int count, int timeout = 30000);
    int limit;
    limit = core_cycle + timeout;
    while (board.victim_messages < count && core_cycle < limit)
      @(posedge clk_core);
    if (board.victim_messages < count)
      fail($sformatf("victim message %0d never came", count));
  endtask

  task automatic wait_done(int count, int timeout = 60000);
    int limit;
    limit = core_cycle + timeout;
    while (board.victims_done < count && core_cycle < limit)
      @(posedge clk_core);
    if (board.victims_done < count)
      fail($sformatf("victim done %0d never came", count));
  endtask

  task automatic wait_notice(int kind, int count, int timeout = 20000);
    int limit;
    limit = core_cycle + timeout;
    while (board.notices(kind) < count && core_cycle < limit)
      @(posedge clk_core);
    if (board.notices(kind) < count)
      fail($sformatf("notice %02h number %0d never came", kind, count));
  endtask

  task automatic drain();
    send(control_packet(OP_FLUSH));
    wait_quiet();
  endtask

  // ----------------------------------------------------------------
  // Victim segments built by the bench
  // ----------------------------------------------------------------

  vic_page     victim_pages [int][$];
  int          victim_units [int];

  // Records of random size; map_percent of them have their map bit set
  victim_entry last_entries [$];

  function automatic void build_victim(int segment, int count, int min_length, int max_length, int map_percent,
                                       word_t keys [$] = {}, int force_live = 0, int corrupt_index = -1,
                                       int hint = -1);
    record records [$];
    bit map_bits [$];
    bit corrupt [$];
    victim_entry entries [$];
    vic_page pages [$];
    record rec;
    word_t key;
    int rec_hint;
    int length;
    int units;
    units = 0;
    for (int index = 0; index < count; index++) begin
      key = index < keys.size() ? keys[index] : new_key();
      rec_hint = (hint < 0) ? host_random.range(3) : hint;
      length = host_random.range(max_length, min_length);
      rec = random_record(key, rec_hint, length);
      rec.sequence_number = host_random.next();
      records.push_back(rec);
      map_bits.push_back((host_random.range(99) < map_percent) || index < force_live || index == corrupt_index);
      corrupt.push_back(index == corrupt_index);
      units += rec.units();
    end
    pack_victim(segment, 0, records, map_bits, corrupt, pages, entries);
    foreach (entries[index])
      board.add_victim_record(entries[index]);
    last_entries = entries;
    victim_pages[segment] = pages;
    victim_units[segment] = units;
  endfunction

  // Queue a built victim's pages and its victim-end packet
  function automatic void send_victim(int segment);
    foreach (victim_pages[segment][index])
      vic_queue.push_back(victim_pages[segment][index]);
    send_urgent(victim_end_packet(segment, victim_pages[segment].size()));
  endfunction

  // Given records packed from first_page on, each with its map bit set
  function automatic void build_victim_at(int segment, int first_page, record records [$]);
    bit map_bits [$];
    bit corrupt [$];
    victim_entry entries [$];
    vic_page pages [$];
    int units;
    units = 0;
    foreach (records[index]) begin
      map_bits.push_back(1);
      corrupt.push_back(0);
      units += records[index].units();
    end
    pack_victim(segment, first_page, records, map_bits, corrupt, pages, entries);
    foreach (entries[index])
      board.add_victim_record(entries[index]);
    last_entries = entries;
    victim_pages[segment] = pages;
    victim_units[segment] = units;
  endfunction

  function automatic void expect_victim(int segment, int units, int seal_time);
    board.expected_victims.push_back(segment);
    board.expected_scores.push_back(score(units, seal_time, TIMESTAMP));
  endfunction

  // ----------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------

  int window_start;
  int window_end;

  function automatic int page_cycles();
    int first;
    int last;
    int count;
    first = -1;
    count = 0;
    foreach (board.page_first_cycles[index]) begin
      if (board.page_first_cycles[index] < window_start || board.page_first_cycles[index] > window_end)
        continue;
      if (first < 0)
        first = board.page_first_cycles[index];
      last = board.page_first_cycles[index];
      count++;
    end
    if (verbose)
      foreach (board.page_first_cycles[index])
        if (index > 0)
          note($sformatf("page %0d first beat %0d, spacing %0d", index, board.page_first_cycles[index],
                         board.page_first_cycles[index] - board.page_first_cycles[index - 1]));
    if (count < 6) begin
      fail($sformatf("only %0d pages in the throughput window", count));
      return 0;
    end
    return (last - first) / (count - 1);
  endfunction

  function automatic void random_puts(int count, int min_length, int max_length, word_t keys [$], int gap_factor);
    packet item;
    word_t key;
    int hint;
    int length;
    for (int index = 0; index < count; index++) begin
      key = keys[host_random.range(keys.size() - 1)];
      hint = host_random.range(3);
      length = host_random.range(max_length, min_length);
      item = put(key, hint, length);
      send(item, gap_factor * item.data.size());
    end
  endfunction

  // A rebuild reads 8,192 segment entries, at most one a cycle, so it outlasts
  // a window of 8,000 cycles that opens as it starts. It starts a few cycles
  // after the transfer of its register write, and the window opens eight
  // cycles after that transfer.
  localparam int FULL_LOAD_CYCLES = 8000;
  localparam int SHORTEST_WINDOW  = 5000;
  localparam int REBUILD_LATENCY  = 8;
  localparam int SEALED_STRIDE    = 4;

  // Every stride-th segment is loaded sealed, with live units and an age under
  // the workload victim's, so that the rebuild pushes one entry every few
  // segments it reads. Granted segments and the victim are left out.
  function automatic void load_sealed(int victim, int pops);
    int segments [$];
    int units [$];
    int seals [$];
    for (int segment = 2; segment < SEGMENTS; segment += SEALED_STRIDE) begin
      if (board.granted.exists(segment) || segment == victim)
        continue;
      segments.push_back(segment);
      units.push_back(host_random.range(200 << 14, 1));
      seals.push_back(TIMESTAMP - host_random.range(89, 1));
    end
    foreach (segments[index])
      send_urgent(load_packet(segments[index], units[index], seals[index]));
    expect_order(segments, units, seals, pops);
  endfunction

  task automatic test_workload();
    word_t keys [$];
    int victim;
    int seal_time;
    int figure;
    packet rebuild;
    real from_time;
    real to_time;

    start_run();
    configure(8);
    victim = 4000;
    seal_time = TIMESTAMP - 90;
    build_victim(victim, 110, 512, 4096, 90);
    send(load_packet(victim, victim_units[victim], seal_time));
    expect_victim(victim, victim_units[victim], seal_time);
    send(write_packet(REG_CONTROL, 3));
    for (int index = 0; index < 160; index++)
      keys.push_back(new_key());

    // Host at line rate, with a stretch of equal puts to the heads in turn,
    // and more once the victim is chosen so that puts outlast the window
    random_puts(80, 512, 4096, keys, 0);
    for (int index = 0; index < 120; index++)
      send(put(keys[host_random.range(keys.size() - 1)], index % 4, 1800));
    random_puts(120, 512, 4096, keys, 0);
    wait_victim(1);
    random_puts(50, 512, 4096, keys, 0);
    send_victim(victim);

    // Second rebuild, requested on the put stream once relocation runs, with
    // the sealed segments loaded ahead of it while the heap is empty
    load_sealed(victim, 3);
    wait_cycles(2000);
    rebuild = write_packet(REG_CONTROL, 3);
    send_urgent(rebuild);
    while (rebuild.accept_cycle < 0)
      @(posedge clk_core);

    // Full-load window, opened and closed at falling edges of clk_core as
    // the power wrapper samples them
    window_start = rebuild.accept_cycle + REBUILD_LATENCY;
    while (core_cycle < window_start)
      @(negedge clk_core);
    from_time = $realtime;
    while (core_cycle - window_start < FULL_LOAD_CYCLES && put_queue.size() != 0 && vic_queue.size() != 0)
      @(negedge clk_core);
    to_time = $realtime;
    window_end = core_cycle;
    $display("FIGURE power_from_ns %0d", int'($ceil(from_time)));
    $display("FIGURE power_to_ns %0d", int'($floor(to_time)));
    if (window_end - window_start < SHORTEST_WINDOW)
      fail($sformatf("full-load window of %0d cycles, puts or victim pages ran out", window_end - window_start));

    // The rebuild's first pops follow the victim, with empty pages
    wait_sent();
    wait_done(1);
    respond_victims(2, 1);
    drain();
    figure = page_cycles();
    $display("FIGURE page_cycles %0d", figure);
    if (figure > 512)
      fail($sformatf("page_cycles %0d exceeds 512", figure));
  endtask

  task automatic test_idle();
    int axi_before;
    int idx_before;
    start_run();
    configure(8);
    send(read_packet(REG_MAP_BASE));
    wait_sent();
    wait_readbacks();
    axi_before = axi_read_beats + axi_write_beats;
    idx_before = idx_transfers;
    last_activity = core_cycle;
    wait_cycles(4000);
    if (idx_transfers != idx_before || page_transfers != 0)
      fail($sformatf("idle run saw %0d index messages and %0d page beats", idx_transfers, page_transfers));
    if (axi_read_beats + axi_write_beats != axi_before)
      fail("AXI4 traffic in the idle run");
    if (s_put_tready !== 1'b1)
      fail("put_tready low while idle");
  endtask

  task automatic test_partial();
    word_t keys [$];
    start_run();
    configure(8);
    for (int index = 0; index < 60; index++)
      keys.push_back(new_key());
    random_puts(70, 512, 4096, keys, 3);
    wait_sent();
    drain();

    // Page rate of each path alone
    host_rate();
    reloc_rate();
  endtask


  // ----------------------------------------------------------------
  // Victim helpers for directed runs
  // ----------------------------------------------------------------

  // Loads segments and predicts the victim order with the heap model
  function automatic void load_and_expect(int segments [$], int units [$], int seals [$], int count);
    foreach (segments[index])
      send(load_packet(segments[index], units[index], seals[index]));
    expect_order(segments, units, seals, count);
  endfunction

  function automatic void expect_order(int segments [$], int units [$], int seals [$], int count);
    heap_model heap;
    int item_score;
    int item_segment;
    int order [$];
    heap = new();
    order = segments;
    order.sort();
    foreach (order[index])
      foreach (segments[position])
        if (segments[position] == order[index] && seals[position] != 0)
          heap.push(score(units[position], seals[position], TIMESTAMP), segments[position]);
    for (int index = 0; index < count; index++)
      if (heap.pop(item_score, item_segment)) begin
        board.expected_victims.push_back(item_segment);
        board.expected_scores.push_back(item_score);
      end
  endfunction

  // Small records that never span a page, so pages can be dropped or reordered
  function automatic void build_small_victim(int segment, int pages, int map_percent);
    build_victim(segment, 32 * pages, 8, 200, map_percent);
  endfunction

  // The sequencer stops sending an aborted victim's pages
  task automatic answer(bit abort);
    send_urgent(answer_packet(abort));
    if (abort) begin
      board.abort_victim();
      vic_queue.delete();
      if (vic_current != null && vic_index == 0)
        vic_current = null;
    end
  endtask

  // ----------------------------------------------------------------
  // Races
  // ----------------------------------------------------------------

  // Cycles for which the race run's last put holds back its value beats
  localparam int HELD_PUT_CYCLES = 4000;

  task automatic test_race();
    word_t keys [$];
    word_t key;
    int victim;
    victim_entry entry;
    int units [$];
    int seals [$];
    int segments [$];
    packet item;
    record records [$];
    record rec;
    int mark;

    start_run();
    configure(8);

    // Two puts of one key to heads 0 and 1, the first ending mid-beat
    for (int length = 1; length <= 64; length += 3) begin
      key = new_key();
      send(put(key, 0, length));
      send(put(key, 1, 40));
      send(put(key, 2 + length % 2, 8));
    end

    // Control packets between puts
    send(put(new_key(), 1, 100));
    send(write_packet(REG_SEQUENCE, 64'h0000_0000_7000_0000));
    send(put(new_key(), 2, 100));
    send(read_packet(REG_SEQUENCE));
    send(grant_packet(next_segment++));
    send(put(new_key(), 3, 0));
    send(read_packet(REG_TIME));

    // Heads 2 and 3 sealed by one flush
    send(put(new_key(), 2, 300));
    send(put(new_key(), 3, 300));
    send(control_packet(OP_FLUSH));

    // Victim: two records in one granule, keys put before and after relocation
    victim = 4000;
    for (int index = 0; index < 6; index++)
      keys.push_back(new_key());
    build_victim(victim, 60, 16, 600, 95, keys, 6);
    segments.push_back(victim);
    units.push_back(victim_units[victim]);
    seals.push_back(TIMESTAMP - 50);
    load_and_expect(segments, units, seals, 1);
    send(put(keys[0], 1, 50));
    send(write_packet(REG_CONTROL, 3));
    wait_victim(1);

    // Put first: its key sits in the hazard table while idx_ is held
    idx_hold = 1;
    send_urgent(put(keys[2], 3, 64));
    wait_cycles(40);
    send_victim(victim);
    send(put(keys[4], 0, 64));
    send(release_packet(victim, board.victim_records[location(victim, 0, 4)].rec.units()));
    wait_cycles(3000);
    idx_hold = 0;
    idx_ready_percent = 60;
    page_ready_percent = 70;

    // Relocation first, then the put
    wait_done(1);
    send(put(keys[3], 2, 64));
    send(put(keys[5], 1, 64));
    idx_ready_percent = 100;
    page_ready_percent = 100;
    drain();
    board.finish();

    // Core reset straight after victim done loses nothing that was relocated
    reset_pulse(1, 0, minimum_reset());
    configure(8);
    for (int index = 0; index < 20; index++)
      send(new_put(index % 4, 2000));
    drain();

    // Victim in pages 4100 and on, whose bits lie in map lines 256 and up, bits 64 and up
    key = new_key();
    for (int index = 0; index < 30; index++) begin
      word_t record_key;
      int record_hint;
      record_key = (index == 8) ? key : new_key();
      record_hint = (index == 8) ? 2 : host_random.range(3, 1);
      rec = random_record(record_key, record_hint, 200);
      rec.sequence_number = host_random.next();
      records.push_back(rec);
    end
    victim = 4001;
    build_victim_at(victim, 4100, records);
    segments.delete();
    units.delete();
    seals.delete();
    segments.push_back(victim);
    units.push_back(victim_units[victim]);
    seals.push_back(TIMESTAMP - 30);
    load_and_expect(segments, units, seals, 1);
    send(write_packet(REG_CONTROL, 3));
    wait_victim(board.victim_messages + 1);

    // A put in flight holds the first hazard entry while idx_ is held. A second put, of the
    // victim record's key, starts once the window has loaded. It was meant to reach the
    // hazard table before that record's header, so that the record is dropped. In a run at
    // seed 1 the record was relocated, with its update after the put's, which the index
    // rejects: the header was parsed before the put's key was in the table. This part
    // shows that ordering, not a drop on a hazard match.
    idx_hold = 1;
    send(put(new_key(), 3, 64));
    wait_sent();
    item = put(key, 0, 4096);
    send_victim(victim);
    mark = vic_transfers;
    while (vic_transfers < mark + 8)
      @(posedge clk_core);
    send_urgent(item);
    while (item.accept_cycle < 0)
      @(posedge clk_core);
    idx_hold = 0;
    wait_done(board.victims_done + 1);
    drain();

    // A core reset empties the hazard table. With idx_ held, a put takes its
    // first entry and a put of key K, whose host then holds back its value
    // beats, its second. Once idx_ is released the first put's update leaves,
    // and the put of K stays in the table. A victim then holds a live, older
    // record of K bound for head 0: its header is parsed while the put of K
    // is in the table, so it must be dropped. Were it relocated, its update
    // would leave before the held put's, and board.hazard_check fails it.
    board.finish();
    reset_pulse(1, 0, minimum_reset());
    configure(8);
    key = new_key();
    records.delete();
    for (int index = 0; index < 6; index++) begin
      rec = random_record((index == 1) ? key : new_key(), (index == 1) ? 0 : host_random.range(1, 0), 100);
      rec.sequence_number = host_random.next();
      records.push_back(rec);
    end
    victim = 4002;
    build_victim_at(victim, 0, records);
    segments.delete();
    units.delete();
    seals.delete();
    segments.push_back(victim);
    units.push_back(victim_units[victim]);
    seals.push_back(TIMESTAMP - 30);
    load_and_expect(segments, units, seals, 1);
    send(write_packet(REG_CONTROL, 3));
    wait_victim(board.victim_messages + 1);
    idx_hold = 1;
    send(put(new_key(), 1, 64));
    item = put(key, 2, 512);
    item.stall_beat = 1;
    item.stall_cycles = HELD_PUT_CYCLES;
    send(item);
    while (item.accept_cycle < 0)
      @(posedge clk_core);
    wait_cycles(10);
    idx_hold = 0;
    wait_cycles(100);
    send_victim(victim);
    wait_done(board.victims_done + 1);
    drain();
  endtask

  // ----------------------------------------------------------------
  // Limits
  // ----------------------------------------------------------------

  // The page checker holds page 16383 of segment 8191 to 31 records, but no run
  // reaches it, because filling 16,383 pages takes about 8.4 million cycles. For
  // the same reason no run ends a segment, so two heads ending segments together
  // is shown only as two heads sealing pages on one flush (race run).
  task automatic test_limit();
    word_t keys [$];
    int plateau;
    packet item;
    packet frame_puts [$];
    int accepted;
    int record_words;
    int capacity;
    start_run();
    configure(8);

    // 32 records seal a page (head 3 seals its first page at word 2040)
    for (int index = 0; index < 80; index++)
      send(new_put(3, 100));

    // Back-to-back 4 KiB records span pages
    for (int index = 0; index < 12; index++)
      send(put(new_key(), 1, 4096, index % 3 == 0));
    wait_sent();

    // Hazard table full
    idx_hold = 1;
    for (int index = 0; index < 48; index++)
      send(put(new_key(), index % 4, 8));
    wait_cycles(3000);
    plateau = board.host_expect.size();
    note($sformatf("hazard limit: %0d puts outstanding with idx_tready low, put_tready %0d", plateau, s_put_tready));
    if (plateau < 30)
      note("index queue and heads stalled put_ before the hazard table filled");
    idx_hold = 0;
    wait_sent();

    // Frames exhausted
    page_hold = 1;
    for (int index = 0; index < 60; index++)
      send(put(new_key(), index % 4, 2000));
    wait_cycles(8000);
    if (s_put_tready !== 1'b0)
      fail("put_tready still high after 8000 cycles with page_tready low");
    page_hold = 0;
    wait_sent();

    // Frames exhausted by one head
    // After the flush no head holds a frame, so head 1 alone must fill all
    // NUM_HEADS + 1 of them, the first to its first seal point, before put_ stalls.
    // Two records of slack cover the record in progress and beats held in ingress.
    drain();
    page_hold = 1;
    for (int index = 0; index < 28; index++) begin
      item = put(new_key(), 1, 3000);
      frame_puts.push_back(item);
      send(item);
    end
    wait_cycles(8000);
    accepted = 0;
    foreach (frame_puts[index])
      accepted += (frame_puts[index].accept_cycle >= 0);
    record_words = frame_puts[0].rec.value_words() + 3;
    capacity = first_seal_words(1, num_heads) + num_heads * RECORD_WORDS;
    note($sformatf("one head with page_tready low: %0d records of %0d words taken, frames hold %0d words",
                   accepted, record_words, capacity));
    if (accepted * record_words < capacity - 2 * record_words)
      fail($sformatf("put_ stalled after %0d records of %0d words, %0d words of frames were free",
                     accepted, record_words, capacity));
    page_hold = 0;
    wait_sent();

    // Back-pressure on both outputs
    idx_ready_percent = 30;
    page_ready_percent = 50;
    for (int index = 0; index < 60; index++)
      keys.push_back(new_key());
    random_puts(80, 0, 4096, keys, 0);
    wait_sent();
    idx_ready_percent = 100;
    page_ready_percent = 100;
    drain();

    // Idle seal
    send(write_packet(REG_IDLE_SEAL, 300));
    send(put(new_key(), 2, 40));
    send(put(new_key(), 0, 40));
    wait_sent();
    plateau = core_cycle;
    while ((board.pending.size() != 0 || board.host_expect.size() != 0) && core_cycle - plateau < 20000)
      @(posedge clk_core);
    if (core_cycle - plateau > 300 + 2 * PAGE_BEATS + 300)
      fail($sformatf("two idle pages left %0d cycles after the last put with an idle seal of 300", core_cycle - plateau));
    drain();

    // Head stalls at the end of a page and on a frame still being read. They
    // follow the frame limits here, because after the last flush no head
    // holds a frame and each head's next page seals at its first seal point.
    head_stalls();
  endtask

  // ----------------------------------------------------------------
  // Grants
  // ----------------------------------------------------------------

  task automatic test_grant();
    packet item;
    int held;

    // Does a head draw its segment at release or at its first record
    start_run();
    configure(8);
    item = read_packet(REG_STATUS);
    send(item);
    wait_readbacks();
    held = int'(board.last_readback[3:0]);
    note($sformatf("grants held after 8 grants and no put: %0d", held));

    if (held == 8) begin
      // Low water: six grants, then the first record of each head
      reset_pulse(1, 0, minimum_reset());
      configure(num_heads + 2);
      for (int head = 0; head < num_heads; head++)
        send(put(new_key(), head, 100));
      for (int index = 0; index < 20; index++)
        send(put(new_key(), index % 4, 500));
      wait_notice(NOTE_LOW_WATER, 1);
      put_hold = 1;
      for (int index = 0; index < num_heads - 2; index++)
        send_urgent(grant_packet(next_segment++));
      while (put_urgent.size() != 0 || put_current != null)
        @(posedge clk_core);
      put_hold = 0;
      wait_sent();
      item = read_packet(REG_STATUS);
      item.expect_set = 1;
      item.expect_value = 64'(num_heads);
      item.expect_mask = 64'hF;
      send(item);
      wait_readbacks();
      drain();
      if (board.notices(NOTE_LOW_WATER) != 1)
        fail($sformatf("%0d low-water notices, expected 1", board.notices(NOTE_LOW_WATER)));
    end else begin
      note("heads draw at release, so a low-water notice needs a full segment, which a bench cannot fill");
    end

    // Exhausted: a record with no grant held stalls put_
    reset_pulse(1, 0, minimum_reset());
    send(write_packet(REG_TIME, TIMESTAMP));
    send(put(new_key(), 0, 100));
    send(put(new_key(), 1, 100));
    wait_notice(NOTE_EXHAUSTED, 1, 6000);
    wait_cycles(2000);
    if (board.notices(NOTE_EXHAUSTED) != 1)
      fail($sformatf("%0d exhausted notices while head 0 waits for its first segment, expected 1", board.notices(NOTE_EXHAUSTED)));
    reset_pulse(1, 0, minimum_reset());

    // Grant overflow
    configure(8 + num_heads + 1);
    send(read_packet(REG_STATUS));
    wait_sent();
    wait_readbacks();
    wait_cycles(200);
    if (board.notices(NOTE_OVERFLOW) == 0)
      fail("no grant overflow notice after 13 grants");
    item = read_packet(REG_COUNTERS);
    item.expect_set = 1;
    item.expect_value = 64'(board.notices(NOTE_OVERFLOW)) << 32;
    item.expect_mask = 64'hFFFF_0000_0000;
    send(item);
    for (int index = 0; index < 20; index++)
      send(new_put(index % 4, 3000));
    drain();
    grant_waits();
  endtask

  // ----------------------------------------------------------------
  // Errors
  // ----------------------------------------------------------------

  task automatic test_error();
    packet item;
    word_t value;
    int segments [$];
    int units [$];
    int seals [$];
    int victim;
    victim_entry entry;
    int reg_list [$];
    int codes [$];
    int errors;
    word_t no_keys [$];

    start_run();
    configure(8);

    // Registers read back as written
    reg_list = '{REG_IDLE_SEAL, REG_TICK, REG_MAP_BASE, REG_SEQUENCE, REG_REBUILD};
    foreach (reg_list[index]) begin
      value[63:32] = host_random.next();
      value[31:0] = host_random.next();
      send(write_packet(reg_list[index], value));
      send(read_packet(reg_list[index]));
    end
    send(write_packet(REG_TICK, 0));
    send(write_packet(REG_REBUILD, 0));
    send(write_packet(REG_TIME, 0));
    send(read_packet(REG_TIME));
    send(write_packet(REG_TIME, TIMESTAMP));
    send(read_packet(REG_TIME));
    send(write_packet(REG_CONTROL, 64'hFFFF_FFFF_FFFF_FFFC));
    send(read_packet(REG_CONTROL));
    send(write_packet(REG_CONTROL, 0));
    send(write_packet(REG_IDLE_SEAL, 0));
    send(write_packet(REG_MAP_BASE, 64'(MAP_BASE)));
    codes = '{8'h07, 8'h0F, 8'h13, 8'h80, 8'hFF};
    foreach (codes[index]) begin
      item = read_packet(codes[index]);
      item.expect_set = 1;
      item.expect_value = 0;
      item.expect_mask = '1;
      send(item);
    end

    // Unknown opcodes and malformed packets
    codes = '{8'h00, 8'h0A, 8'h55, 8'hFF};
    foreach (codes[index]) begin
      item = control_packet(codes[index]);
      item.unknown = 1;
      for (int extra = 0; extra < index; extra++) begin
        item.last[item.last.size() - 1] = 0;
        item.data.push_back(random_beat());
        item.keep.push_back('1);
        item.last.push_back(1);
      end
      send(item);
    end
    item = write_packet(REG_SEQUENCE, 64'h100);
    item.malformed = 1;
    item.last[0] = 0;
    item.data.push_back(random_beat());
    item.keep.push_back('1);
    item.last.push_back(1);
    send(item);
    send(read_packet(REG_COUNTERS));

    // Put whose tlast comes two beats early: the value ends in zeros
    item = put(new_key(), 2, 100);
    item.malformed = 1;
    item.data = item.data[0:2];
    item.keep = item.keep[0:2];
    item.last = item.last[0:2];
    item.last[2] = 1;
    for (int index = 64; index < 100; index++)
      item.rec.value[index] = 0;
    send(item);

    // Put whose last value beat lacks tlast: the extra beats are dropped
    item = put(new_key(), 1, 40);
    item.malformed = 1;
    item.last[2] = 0;
    item.data.push_back(random_beat());
    item.keep.push_back('1);
    item.last.push_back(0);
    item.data.push_back(random_beat());
    item.keep.push_back('1);
    item.last.push_back(1);
    send(item);
    send(read_packet(REG_COUNTERS));
    send(read_packet(REG_SEQUENCE));
    wait_sent();
    wait_readbacks();

    // Victims, one error each, in score order. The CRC victim's records all
    // go to head 1 and are all live, and head 1 starts them on a fresh page
    // after a flush, so the cancelled copy of record 24 lands in slot 24 of
    // a page of 32 slots and is checked against the live one in slot 8.
    drain();
    for (int index = 0; index < 8; index++) begin
      segments.push_back(4100 + index);
      seals.push_back(TIMESTAMP - 120 + index * 10);
      build_victim(4100 + index, 96, 8, 200, 90, no_keys, index == 0 ? 96 : 0, index == 0 ? 24 : -1,
                   index == 0 ? 1 : -1);
      if (index == 0)
        entry = last_entries[24];
      units.push_back(victim_units[4100 + index]);
    end
    load_and_expect(segments, units, seals, 8);
    send(write_packet(REG_CONTROL, 3));

    // CRC failure: cancelled in its head, notice, the head takes a put, then skip
    wait_victim(1);
    victim = board.victim_segment;
    if (victim != location_segment(entry.where))
      fail("CRC victim not chosen first");
    board.expect_error(NOTE_CRC, victim, location_page(entry.where));
    send_victim(victim);
    wait_notice(NOTE_CRC, 1);
    entry.cancelled = 1;
    send_urgent(put(new_key(), entry.rec.hint, 200));
    wait_sent();
    wait_cycles(300);
    if (board.host_expect.size() != 0)
      fail("put to the head of a cancelled record did not go through before the answer");
    answer(0);
    wait_done(1);

    // Truncated page
    wait_victim(2);
    victim = board.victim_segment;
    victim_pages[victim][1].beats = 300;
    board.skip_page(victim, 1);
    board.expect_error(NOTE_TRUNCATED, victim, 1);
    send_victim(victim);
    wait_notice(NOTE_TRUNCATED, 1);
    answer(0);
    wait_done(2);

    // Pages out of order
    wait_victim(3);
    victim = board.victim_segment;
    board.skip_page(victim, 1);
    board.expect_error(NOTE_ORDER, victim, 1);
    vic_queue.push_back(victim_pages[victim][0]);
    vic_queue.push_back(victim_pages[victim][2]);
    vic_queue.push_back(victim_pages[victim][1]);
    send_urgent(victim_end_packet(victim, 3));
    wait_notice(NOTE_ORDER, 1);
    answer(0);
    wait_done(3);

    // Slot table that disagrees with its records
    wait_victim(4);
    victim = board.victim_segment;
    board.skip_page(victim, 0);
    board.expect_error(NOTE_FRAMING, victim, 0);
    victim_pages[victim][0].image.set_slot(2, victim_pages[victim][0].image.get_slot(2) + 16'd4);
    send_victim(victim);
    wait_notice(NOTE_FRAMING, 1);
    answer(0);
    wait_done(4);

    // AXI4 errors: bad response, bad ID, early rlast, bad write response; each aborted
    for (int index = 0; index < 4; index++) begin
      wait_victim(5 + index);
      victim = board.victim_segment;
      board.expect_error(NOTE_AXI, victim, 0);
      case ((index + seed) % 4)
        0: axi_bad_rresp_at = axi_read_beats + 40;
        1: axi_bad_rid_at = axi_read_beats + 100;
        2: axi_bad_rlast_at = axi_read_beats + 7;
        3: axi_bad_bresp_at = axi_write_bursts + 3;
      endcase
      send_victim(victim);
      wait_notice(NOTE_AXI, 1 + index);
      if (index == 3)
        send_urgent(write_packet(REG_CONTROL, 0));
      answer(1);
      wait_quiet(800);
    end
    axi_bad_rresp_at = -1;
    axi_bad_rid_at = -1;
    axi_bad_rlast_at = -1;
    axi_bad_bresp_at = -1;

    item = read_packet(REG_VICTIM);
    send(item);
    drain();
    wait_readbacks();
    note($sformatf("VICTIM register %016h", board.last_readback));
    errors = 0;
    for (int kind = NOTE_CRC; kind <= NOTE_AXI; kind++)
      errors += board.notices(kind);
    if (int'(board.last_readback[31:16]) != errors)
      fail($sformatf("VICTIM register counts %0d victim errors, %0d error notices were sent", board.last_readback[31:16], errors));
    axi_read_faults();

    // Cut and left-out victim pages, from a core reset
    victim_cases();
  endtask

  // ----------------------------------------------------------------
  // Heap
  // ----------------------------------------------------------------

  // A victim already chosen to follow may still come after gc_enable is cleared
  task automatic respond_victims(int count, bit empty = 0);
    int victim;
    for (int index = 0; index <= count; index++) begin
      if (index == count) begin
        wait_cycles(3000);
        if (!board.victim_active)
          break;
        note("a further victim followed after gc_enable was cleared");
      end else begin
        wait_victim(board.victim_messages + (board.victim_active ? 0 : 1));
      end
      victim = board.victim_segment;
      if (index == count - 1)
        send_urgent(write_packet(REG_CONTROL, 0));

      // A victim with no live record may have all its pages left out
      if (empty && !victim_pages.exists(victim)) begin
        send_urgent(victim_end_packet(victim, 0));
      end else begin
        if (!victim_pages.exists(victim))
          build_victim(victim, 4, 50, 900, 60);
        send_victim(victim);
      end
      wait_done(board.victims_done + 1);
    end
    board.expected_victims.delete();
    board.expected_scores.delete();
  endtask

  task automatic test_heap();
    int segments [$];
    int units [$];
    int seals [$];
    int age;
    int count;
    heap_model heap;
    packet item;

    start_run();
    configure(8);

    // Over 255 sealed segments, with ties at the top and unsealed or zero-score entries
    for (int index = 0; index < 300; index++) begin
      segments.push_back(5000 + ((index * 37) % 300));
      age = (index % 9 == 0) ? 200 : host_random.range(130);
      units.push_back((index % 7 == 0) ? host_random.range(16383) : host_random.range(23'h7F_FFFF));
      seals.push_back((index % 23 == 0) ? 0 : TIMESTAMP - age);
    end
    units[1] = 20000;
    units[2] = 300;
    load_and_expect(segments, units, seals, 0);

    // Three releases of one segment in a row
    send(release_packet(segments[1], 2000));
    send(release_packet(segments[1], 2000));
    send(release_packet(segments[1], 1000));
    send(release_packet(segments[2], 500));
    units[1] = 15000;
    units[2] = 0;
    expect_order(segments, units, seals, 64);
    foreach (segments[index])
      if (seals[index] != 0)
        count += (score(units[index], seals[index], TIMESTAMP) != 0);
    segments.delete();
    units.delete();
    seals.delete();
    wait_sent();

    // Recompute the order from the bench's table; the count is final 40,000 cycles after the request
    send(write_packet(REG_CONTROL, 2));
    wait_sent();
    wait_cycles(40000);
    item = read_packet(REG_STATUS);
    item.expect_set = 1;
    item.expect_value = 64'((count > 255) ? 255 : count) << 8;
    item.expect_mask = 64'hFF00;
    send(item);
    wait_readbacks();
    send(write_packet(REG_CONTROL, 1));
    respond_victims(63, 1);
    drain();

    // Rebuild while a victim is cleaned must not push it again
    reset_pulse(1, 0, minimum_reset());
    configure(8);
    for (int index = 0; index < 12; index++) begin
      segments.push_back(5400 + index);
      units.push_back(index * 100000);
      seals.push_back(TIMESTAMP - 60 - index);
    end
    load_and_expect(segments, units, seals, 5);
    send(write_packet(REG_CONTROL, 3));
    wait_victim(1);
    send(write_packet(REG_CONTROL, 3));
    wait_sent();
    wait_cycles(10000);
    respond_victims(4);
    drain();

    // Age 1 keeps every score below 256, so bit 7 decides many pushes past the fifth level,
    // and the whole heap is popped
    reset_pulse(1, 0, minimum_reset());
    configure(8);
    segments.delete();
    units.delete();
    seals.delete();
    for (int index = 0; index < 300; index++) begin
      segments.push_back(5500 + index);
      units.push_back(host_random.range(200) << 14);
      seals.push_back(TIMESTAMP - 1);
    end
    load_and_expect(segments, units, seals, 255);
    send(write_packet(REG_CONTROL, 3));
    respond_victims(254, 1);
    drain();

    // Loads that race the rebuild's scan, counted in the same status field
    // as the rebuilds above
    table_forwarding();
  endtask

  // ----------------------------------------------------------------
  // Core reset and both resets
  // ----------------------------------------------------------------

  task automatic victim_with_reset(int victim, bit core, bit fab, bit during_write, int offset);
    int segments [$];
    int units [$];
    int seals [$];
    int mark;
    note($sformatf("victim %0d: reset core %0d fab %0d in the %s at fab cycle %0d; read bursts %0d, write bursts %0d so far",
                   victim, core, fab, during_write ? "write-back" : "window load", offset, axi_read_bursts, axi_write_bursts));
    build_victim(victim, 30, 100, 2000, 80);
    segments.push_back(victim);
    units.push_back(victim_units[victim]);
    seals.push_back(TIMESTAMP - 40);
    load_and_expect(segments, units, seals, 1);
    send(write_packet(REG_CONTROL, 3));
    wait_victim(board.victim_messages + 1);
    mark = during_write ? axi_write_bursts : axi_read_bursts;
    send_victim(victim);
    for (int index = 0; index < 40; index++)
      send(new_put(index % 4, 1500));
    while ((during_write ? axi_write_bursts : axi_read_bursts) == mark)
      @(posedge clk_fab);
    repeat (offset) @(posedge clk_fab);
    if (core) begin
      reset_queue.push_back(write_packet(REG_TIME, TIMESTAMP));
      reset_pulse(1, fab, minimum_reset());
    end else begin
      fab_reset_pulse(minimum_reset());
    end
  endtask

  task automatic test_reset();
    word_t keys [$];
    start_run(minimum_reset());
    configure(8);

    // Core reset alone in mid-traffic; the host's first packet waits at release
    for (int index = 0; index < 40; index++)
      keys.push_back(new_key());
    random_puts(40, 0, 4096, keys, 0);
    wait_cycles(3000);
    reset_queue.push_back(read_packet(REG_SEQUENCE));
    reset_pulse(1, 0, minimum_reset());
    configure(8);
    random_puts(20, 0, 4096, keys, 0);
    wait_sent();

    // Core reset at points of a window load and a write-back, then both resets
    victim_with_reset(4200, 1, 0, 0, 0);
    configure(8);
    victim_with_reset(4201, 1, 0, 0, 37);
    configure(8);
    victim_with_reset(4202, 1, 0, 1, 5);
    configure(8);
    victim_with_reset(4203, 1, 1, 0, 11);
    configure(8);
    victim_with_reset(4204, 1, 1, 1, 2);
    configure(8);

    // A full victim after the resets
    victim_with_reset(4205, 0, 1, 0, 300);
    wait_done(1);
    random_puts(20, 0, 4096, keys, 0);
    drain();
  endtask

  // ----------------------------------------------------------------
  // AXI4 reset swept over window exchanges
  // ----------------------------------------------------------------

  // Offsets in clk_core cycles from a victim's first vic_ beat past the first
  // read burst of its window load (10 cycles later), and in clk_fab cycles
  // from the first write burst of a write-back past its first response
  // reaching clk_core (20 cycles later)
  localparam int REQUEST_CYCLES  = 11;
  localparam int RESPONSE_CYCLES = 24;

  task automatic test_fabreset();
    int segments [$];
    int units [$];
    int seals [$];
    int offsets [$];
    int phase;
    int victim;
    int mark;
    int first_request;
    int first_response;
    word_t keys [$];

    // The run starts from the shortest reset
    start_run(minimum_reset());
    configure(8);
    phase = seed % 4;
    offsets = '{0, 1, 2, 3, 4, 5, 6, 7, 9, 12, 16, 24, 40, 70, 120, 200, 300, 420, 520};
    first_request = offsets.size() + 6;
    first_response = first_request + REQUEST_CYCLES + 1;
    for (int index = 0; index < first_response + RESPONSE_CYCLES + 1; index++) begin
      segments.push_back(4300 + index);
      build_victim(4300 + index, 12, 100, 2000, 80);
      units.push_back(victim_units[4300 + index]);
      seals.push_back(TIMESTAMP - 127 + index);
    end
    load_and_expect(segments, units, seals, segments.size());
    send(write_packet(REG_CONTROL, 3));
    for (int index = 0; index < 30; index++)
      keys.push_back(new_key());

    for (int index = 0; index < segments.size(); index++) begin
      wait_victim(index + 1);
      victim = board.victim_segment;
      if (index == segments.size() - 1)
        send_urgent(write_packet(REG_CONTROL, 0));
      random_puts(6, 0, 3000, keys, 1);
      if (index < offsets.size()) begin
        mark = axi_read_bursts;
        send_victim(victim);
        while (axi_read_bursts == mark)
          @(posedge clk_fab);
        repeat (offsets[index] + phase) @(posedge clk_fab);
        fab_reset_pulse(minimum_reset());
      end else if (index < first_request) begin
        mark = axi_write_bursts;
        send_victim(victim);
        while (axi_write_bursts == mark)
          @(posedge clk_fab);
        repeat ((index - offsets.size()) * 37 + phase) @(posedge clk_fab);
        fab_reset_pulse(minimum_reset());
      end else if (index < first_response) begin
        // Window request crossing, one clk_core cycle each
        send_victim(victim);
        wait_vic_beat();
        repeat (index - first_request) @(negedge clk_core);
        fab_reset_pulse(minimum_reset(), 1);
      end else begin
        // Write response crossing, one clk_fab cycle each
        send_victim(victim);
        wait_burst(1);
        repeat (index - first_response) @(negedge clk_fab);
        fab_reset_pulse(minimum_reset());
      end
      wait_done(index + 1);
    end
    drain();
  endtask

  // ----------------------------------------------------------------
  // Core resets swept over the clock crossings
  // ----------------------------------------------------------------

  // Each victim comes from its own rebuild, because a core reset empties the heap
  task automatic crossing_victim(int segment);
    int segments [$];
    int units [$];
    int seals [$];
    build_victim(segment, 8, 100, 1500, 80);
    segments.push_back(segment);
    units.push_back(victim_units[segment]);
    seals.push_back(TIMESTAMP - 40);
    load_and_expect(segments, units, seals, 1);
    send(write_packet(REG_CONTROL, 3));
    wait_victim(board.victim_messages + 1);
    send_victim(segment);
  endtask

  // A core reset alone at about 15 cycles into a write-back let the drained
  // exchange end while the reset was still seen on clk_fab, and the next
  // window load then issued no burst. crossing_stall repeats those offsets
  // with a victim right after each reset.
  localparam int RESPONSE_STALL_FIRST = 14;
  localparam int RESPONSE_STALL_LAST  = 18;

  task automatic test_crossing();
    int victim;
    int gaps [$];
    watchdog_cycles = 1600000;
    start_run(minimum_reset());
    configure(8);
    victim = 4400;

    // Window request crossing, one clk_core cycle each
    for (int offset = 0; offset <= REQUEST_CYCLES; offset++) begin
      crossing_victim(victim++);
      wait_vic_beat();
      repeat (offset) @(negedge clk_core);
      reset_pulse(1, 0, minimum_reset());
      configure(8);
    end

    // Write response crossing, one clk_fab cycle each, for the core reset and
    // then both. Both pins fall in one instant inside the clk_fab cycle and
    // rise up to four clk_fab periods apart, either pin first.
    gaps = '{0, 1, -1, 2, -2, 3, -3, 4, -4};
    for (int both = 0; both < 2; both++)
      for (int offset = 0; offset <= RESPONSE_CYCLES; offset++) begin
        crossing_victim(victim++);
        wait_burst(1);
        repeat (offset) @(negedge clk_fab);
        @(posedge clk_fab);
        if (both)
          reset_staggered(0, gaps[offset % gaps.size()]);
        else
          reset_pulse(1, 0, minimum_reset());
        configure(8);
      end

    // One pin falls while the other is low, in a window load
    for (int order = 0; order < 2; order++) begin
      crossing_victim(victim++);
      wait_burst(0);
      repeat (20) @(negedge clk_fab);
      reset_staggered(order ? -3 : 3, order ? -3 : 3);
      configure(8);
    end

    // A whole victim after the resets
    crossing_victim(victim);
    wait_done(board.victims_done + 1);
    drain();
  endtask

  // Each window load after such a reset must start within 5,000 cycles
  task automatic test_crossing_stall();
    int victim;
    watchdog_cycles = 300000;
    start_run(minimum_reset());
    configure(8);
    victim = 4500;
    for (int offset = RESPONSE_STALL_FIRST; offset <= RESPONSE_STALL_LAST; offset++) begin
      crossing_victim(victim++);
      wait_burst(1);
      repeat (offset) @(negedge clk_fab);
      @(posedge clk_fab);
      reset_pulse(1, 0, minimum_reset());
      configure(8);
      crossing_victim(victim++);
      wait_burst(0, 5000);
      wait_done(board.victims_done + 1);
    end
    drain();
  endtask

  `include "tb/otaru_tb_directed.svh"
  `include "tb/otaru_tb_host_cases.svh"
  `include "tb/otaru_tb_victim_cases.svh"
  `include "tb/otaru_tb_rate.svh"

  // ----------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------

  initial begin
    int unsigned start;
    start = run_seed();
    host_random = new(start, STREAM_HOST);
    crc_self_check();
    #0.001;
    case (test_name)
      "workload": test_workload();
      "idle":     test_idle();
      "partial":  test_partial();
      "race":     test_race();
      "limit":    test_limit();
      "grant":    test_grant();
      "error":    test_error();
      "heap":     test_heap();
      "reset":    test_reset();
      "fabreset": test_fabreset();
      "crossing": test_crossing();
      "crossing_stall": test_crossing_stall();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    board.finish();
    $display("cycles %0d, core resets %0d, fab resets %0d, most puts outstanding %0d",
             core_cycle, core_resets, fab_resets, put_outstanding_max);
    $display("AXI4 releases %0d, earliest first burst after a release on clk_fab edge %0d",
             memory.releases, memory.first_burst_least);
    if (fail_count != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", fail_count);
    end
    $display("BENCH PASS");
    $finish;
  end

  // ----------------------------------------------------------------
  // Other order of the processes
  // ----------------------------------------------------------------

  // The clock loop after the main process, and one more process that draws
  // a value every cycle. With BENCH_ORDER_SHARED that process draws from the
  // host's stream instead of its own, which must change the run.
`ifdef BENCH_REORDER
  initial core_loop();

  int unsigned spare_draws;

  initial begin
    random_stream spare_random;
    int unsigned start;
`ifdef BENCH_ORDER_SHARED
    @(negedge clk_core);
    spare_random = host_random;
`else
    start = run_seed();
    spare_random = new(start, STREAM_SPARE);
`endif
    forever begin
      @(negedge clk_core);
      spare_draws += spare_random.range(1);
    end
  end
`endif

endmodule
