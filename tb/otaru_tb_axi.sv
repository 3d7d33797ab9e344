// ----------------------------------------------------------------
// otaru_tb_axi.sv  AXI4 slave memory for the validity map
// ----------------------------------------------------------------

// Bench arithmetic mixes widths and timing on purpose
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off ZERODLY */
/* verilator lint_off SIDEEFFECT */

`timescale 1ns/1ps

module otaru_tb_axi (
  input  logic         clk_fab,
  input  logic         fab_rst_n,
  input  logic         core_rst_n,

  input  logic [3:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,

  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,

  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,

  input  logic [3:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,

  output logic [3:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready
);

  import otaru_model::*;
  import otaru_tb_pkg::*;

  // ----------------------------------------------------------------
  // Sampled master outputs
  // ----------------------------------------------------------------

  logic [3:0]   s_awid;
  logic [39:0]  s_awaddr;
  logic [7:0]   s_awlen;
  logic [2:0]   s_awsize;
  logic [1:0]   s_awburst;
  logic         s_awvalid;
  logic [255:0] s_wdata;
  logic [31:0]  s_wstrb;
  logic         s_wlast;
  logic         s_wvalid;
  logic         s_bready;
  logic [3:0]   s_arid;
  logic [39:0]  s_araddr;
  logic [7:0]   s_arlen;
  logic [2:0]   s_arsize;
  logic [1:0]   s_arburst;
  logic         s_arvalid;
  logic         s_rready;

  // ----------------------------------------------------------------
  // Slave state
  // ----------------------------------------------------------------

  logic [39:0] read_address [$];
  int          read_wait [$];
  int          read_fault [$];
  int          read_beat;
  logic [39:0] write_address [$];
  int          write_reset_mark [$];
  int          write_beat;
  int          response_wait [$];
  bit          response_error [$];
  int          reads_outstanding;
  int          quiet_cycles;
  int          beats_driven;
  int          bursts_answered;
  bit          aw_stall;
  bit          w_stall;
  bit          ar_stall;
  int          fab_edges;

  localparam int FAULT_NONE  = 0;
  localparam int FAULT_SHORT = 1;
  localparam int FAULT_ERROR = 2;

  // A core reset reaches the clk_fab side through the core synchronizer and a
  // two-stage crossing, so a write burst taken up to four clk_fab edges after
  // core_rst_n falls can still belong to the abandoned write-back. Bursts are
  // marked with the core resets counted four edges before their address.
  localparam int CORE_RESET_EDGES = 4;
  int unsigned reset_history [$];
  int unsigned settled_resets = 0;

  // Since the last release of fab_rst_n
  int          release_edges;
  bit          burst_pending = 1;
  int          first_valid_edge = -1;
  int          releases = 0;
  int          first_burst_least = -1;

  initial begin
    axi_awready = 0;
    axi_wready = 0;
    axi_bid = 0;
    axi_bresp = 0;
    axi_bvalid = 0;
    axi_arready = 0;
    axi_rid = 0;
    axi_rdata = '0;
    axi_rresp = 0;
    axi_rlast = 0;
    axi_rvalid = 0;
  end

  function automatic void clear_state();
    read_address.delete();
    read_wait.delete();
    read_fault.delete();
    read_beat = 0;
    write_address.delete();
    write_reset_mark.delete();
    write_beat = 0;
    response_wait.delete();
    response_error.delete();
    reads_outstanding = 0;
  endfunction

  // Window addresses lie in the map of the victim in progress
  function automatic void check_address(logic [39:0] address, string channel);
    logic [39:0] offset;
    int half_index;
    if (address[8:0] != 0)
      fail($sformatf("%s address %010h not on a 512-byte burst boundary", channel, address));
    offset = address - board.map_base();
    half_index = int'(offset / MAP_HALF_BYTES);
    if (board.victim_segment >= 0 && half_index != 2 * board.victim_segment && half_index != 2 * board.victim_segment + 1)
      fail($sformatf("%s address %010h outside the map of victim %0d", channel, address, board.victim_segment));
  endfunction

  // ----------------------------------------------------------------
  // Handshakes at the rising edge
  // ----------------------------------------------------------------

  task automatic fab_edge();
    logic [39:0] address;
    logic [255:0] line;

    if (burst_pending && ((s_arvalid && axi_arready) || (s_awvalid && axi_awready))) begin
      burst_pending = 0;
      if (release_edges != first_valid_edge + 1)
        fail($sformatf("first burst after the AXI4 reset taken on edge %0d, its valid rose after edge %0d",
                       release_edges, first_valid_edge));
      if (first_burst_least < 0 || release_edges < first_burst_least)
        first_burst_least = release_edges;
    end

    if (s_arvalid && axi_arready) begin
      axi_read_bursts++;
      if (s_arlen != 15 || s_arsize != 5 || s_arburst != 1 || s_arid != 0)
        fail($sformatf("read burst id %0d len %0d size %0d burst %0d", s_arid, s_arlen, s_arsize, s_arburst));
      check_address(s_araddr, "read");
      read_address.push_back(s_araddr);
      read_wait.push_back(axi_read_latency);
      if (axi_read_bursts == axi_short_burst_at) begin
        read_fault.push_back(FAULT_SHORT);
      end else if (axi_error_burst_armed && s_araddr == axi_error_burst_address) begin
        read_fault.push_back(FAULT_ERROR);
        axi_error_burst_armed = 0;
      end else begin
        read_fault.push_back(FAULT_NONE);
      end
      reads_outstanding++;
      if (reads_outstanding > 2)
        fail($sformatf("%0d read bursts outstanding", reads_outstanding));
    end

    if (axi_rvalid && s_rready) begin
      axi_read_beats++;
      read_beat++;
      if ((read_fault[0] == FAULT_ERROR && read_beat == 1) || (read_fault[0] == FAULT_SHORT && read_beat == axi_short_burst_beat + 1))
        axi_faulted_bursts++;
      if (read_beat == 16 || (read_fault[0] == FAULT_SHORT && read_beat == axi_short_burst_beat + 1)) begin
        read_beat = 0;
        void'(read_address.pop_front());
        void'(read_wait.pop_front());
        void'(read_fault.pop_front());
        reads_outstanding--;
      end
    end

    if (s_awvalid && axi_awready) begin
      axi_write_bursts++;
      if (s_awlen != 15 || s_awsize != 5 || s_awburst != 1 || s_awid != 0)
        fail($sformatf("write burst id %0d len %0d size %0d burst %0d", s_awid, s_awlen, s_awsize, s_awburst));
      check_address(s_awaddr, "write");
      write_address.push_back(s_awaddr);
      write_reset_mark.push_back(settled_resets);
    end

    if (s_wvalid && axi_wready) begin
      axi_write_beats++;
      if (write_address.size() == 0) begin
        fail("write data before its address");
      end else begin
        address = write_address[0] + 40'(32 * write_beat);
        if (s_wstrb == '1) begin
          if (s_wdata != '0)
            fail("write-back data not zero");
        end else if (s_wstrb != '0 || write_reset_mark[0] == core_resets) begin
          fail($sformatf("write strobes %08h", s_wstrb));
        end
        line = dram_read(address);
        for (int byte_index = 0; byte_index < 32; byte_index++)
          if (s_wstrb[byte_index])
            line[8*byte_index +: 8] = s_wdata[8*byte_index +: 8];
        dram[address[39:5]] = line;
        write_beat++;
        if (s_wlast != (write_beat == 16))
          fail($sformatf("wlast %0d on write beat %0d", s_wlast, write_beat));
        if (write_beat == 16) begin
          write_beat = 0;
          void'(write_address.pop_front());
          void'(write_reset_mark.pop_front());
          response_wait.push_back(2);
          response_error.push_back(axi_write_bursts == axi_bad_bresp_at);
        end
      end
    end

    if (axi_bvalid && s_bready) begin
      void'(response_wait.pop_front());
      void'(response_error.pop_front());
    end

    // Masters hold valid and payload until the transfer
    aw_stall = s_awvalid && !axi_awready;
    w_stall = s_wvalid && !axi_wready;
    ar_stall = s_arvalid && !axi_arready;
  endtask

  // ----------------------------------------------------------------
  // Sample and drive at the falling edge
  // ----------------------------------------------------------------

  task automatic fab_sample();
    if (fab_rst_n && aw_stall && (!axi_awvalid || axi_awaddr !== s_awaddr))
      fail("axi_awvalid or axi_awaddr changed before the transfer");
    if (fab_rst_n && w_stall && (!axi_wvalid || axi_wdata !== s_wdata || axi_wstrb !== s_wstrb || axi_wlast !== s_wlast))
      fail("axi_wvalid or write data changed before the transfer");
    if (fab_rst_n && ar_stall && (!axi_arvalid || axi_araddr !== s_araddr))
      fail("axi_arvalid or axi_araddr changed before the transfer");
    s_awid = axi_awid;
    s_awaddr = axi_awaddr;
    s_awlen = axi_awlen;
    s_awsize = axi_awsize;
    s_awburst = axi_awburst;
    s_awvalid = axi_awvalid;
    s_wdata = axi_wdata;
    s_wstrb = axi_wstrb;
    s_wlast = axi_wlast;
    s_wvalid = axi_wvalid;
    s_bready = axi_bready;
    s_arid = axi_arid;
    s_araddr = axi_araddr;
    s_arlen = axi_arlen;
    s_arsize = axi_arsize;
    s_arburst = axi_arburst;
    s_arvalid = axi_arvalid;
    s_rready = axi_rready;
  endtask

  random_stream axi_random;

  task automatic fab_drive();
    int ordinal;
    int fault;
    axi_awready = (axi_random.range(99) < axi_ready_percent) || burst_pending;
    axi_wready = (axi_random.range(99) < axi_ready_percent) || burst_pending;
    axi_arready = (axi_random.range(99) < axi_ready_percent) || burst_pending;

    foreach (read_wait[position])
      if (read_wait[position] > 0)
        read_wait[position]--;
    if (read_address.size() != 0 && read_wait[0] == 0) begin
      ordinal = axi_read_beats + 1;
      fault = read_fault[0];
      axi_rvalid = 1;
      axi_rid = (ordinal == axi_bad_rid_at) ? 4'h3 : 4'h0;
      axi_rresp = (ordinal == axi_bad_rresp_at || fault == FAULT_ERROR) ? 2'b10 : 2'b00;
      axi_rdata = (fault == FAULT_ERROR) ? '0 : dram_read(read_address[0] + 40'(32 * read_beat));
      axi_rlast = (read_beat == 15) || (ordinal == axi_bad_rlast_at)
                  || (fault == FAULT_SHORT && read_beat == axi_short_burst_beat);
    end else begin
      axi_rvalid = 0;
      axi_rlast = 0;
    end

    foreach (response_wait[position])
      if (response_wait[position] > 0)
        response_wait[position]--;
    if (response_wait.size() != 0 && response_wait[0] == 0) begin
      axi_bvalid = 1;
      axi_bid = 0;
      axi_bresp = response_error[0] ? 2'b10 : 2'b00;
    end else begin
      axi_bvalid = 0;
    end
  endtask

  // ----------------------------------------------------------------
  // End of the AXI4 reset
  // ----------------------------------------------------------------

  // The reset ends on the fourth rising edge of clk_fab after the release
  // (two synchronizer stages, the registered copy, then the first register
  // stage), so no transfer may complete on edges 1 to 3. The slave stays
  // ready from the release to the block's first burst, which must then be
  // taken in the first cycle of its valid.
  task automatic release_sample();
    if (release_edges <= 2 && (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_arvalid !== 1'b0
                               || axi_bready !== 1'b0 || axi_rready !== 1'b0))
      fail($sformatf("AXI4 valid or ready high after edge %0d of the AXI4 release: aw %b w %b ar %b b %b r %b",
                     release_edges, axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready));
    if (release_edges == 4 && axi_bready !== 1'b1)
      fail("axi_bready low after the fourth edge of the AXI4 release");
    if (burst_pending && first_valid_edge < 0 && (axi_arvalid === 1'b1 || axi_awvalid === 1'b1))
      first_valid_edge = release_edges;
  endtask

  // ----------------------------------------------------------------
  // Clock loop; the slave shares fab_rst_n
  // ----------------------------------------------------------------

  task automatic fab_loop();
    int unsigned start;
    start = run_seed();
    axi_random = new(start, STREAM_AXI);
    clear_state();
    forever begin
      @(posedge clk_fab);
      fab_cycle++;
      fab_edges++;
      reset_history.push_back(core_resets);
      if (reset_history.size() > CORE_RESET_EDGES)
        settled_resets = reset_history.pop_front();
      if (fab_rst_n)
        release_edges++;
      if (!fab_rst_n) begin
        if (fab_edges > 4 && (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_arvalid !== 1'b0))
          fail("AXI4 valid high while fab_rst_n is low");
      end else begin
        fab_edge();
      end
      if (fab_rst_n && core_rst_n)
        quiet_cycles++;
      else
        quiet_cycles = 0;
      @(negedge clk_fab);
      if (fab_rst_n && core_rst_n && quiet_cycles > 40 && axi_bready !== 1'b1)
        fail("axi_bready low outside reset");
      if (fab_rst_n)
        release_sample();
      fab_sample();
      if (!fab_rst_n) begin
        clear_state();
        release_edges = 0;
        burst_pending = 1;
        first_valid_edge = -1;
        aw_stall = 0;
        w_stall = 0;
        ar_stall = 0;
        axi_awready = 0;
        axi_wready = 0;
        axi_arready = 0;
        axi_rvalid = 0;
        axi_rlast = 0;
        axi_bvalid = 0;
      end else begin
        fab_drive();
      end
    end
  endtask

`ifndef BENCH_REORDER
  initial fab_loop();
`endif

  always @(posedge fab_rst_n)
    releases++;

  // Valids fall with the reset pin, without a clock edge
  always @(negedge fab_rst_n) begin
    #0.01;
    if (fab_edges > 4 && (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_arvalid !== 1'b0))
      fail("AXI4 valid still high just after fab_rst_n fell");
  end

  // After the reset monitors in the order check's build
`ifdef BENCH_REORDER
  initial fab_loop();
`endif

endmodule
