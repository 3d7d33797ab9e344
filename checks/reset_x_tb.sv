// ----------------------------------------------------------------
// reset_x_tb.sv  Unknown output ports after reset
// ----------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  // ================================================================
  // Ports at idle values
  // ================================================================

  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         core_rst_n = 1'bx;
  logic         fab_rst_n = 1'bx;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  logic [255:0] put_tdata = '0;
  logic [31:0]  put_tkeep = '0;
  logic         put_tlast = 1'b0;
  logic         put_tvalid = 1'b0;
  logic         put_tready;
  logic [127:0] idx_tdata;
  logic [1:0]   idx_tuser;
  logic         idx_tvalid;
  logic         idx_tready = 1'b1;
  logic [255:0] page_tdata;
  logic [36:0]  page_tuser;
  logic         page_tlast;
  logic         page_tvalid;
  logic         page_tready = 1'b1;
  logic [255:0] vic_tdata = '0;
  logic [36:0]  vic_tuser = '0;
  logic         vic_tlast = 1'b0;
  logic         vic_tvalid = 1'b0;
  logic         vic_tready;

  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready = 1'b1;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready = 1'b1;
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
  logic         axi_arready = 1'b1;
  logic [3:0]   axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;

  otaru u_dut (.*);

  bind ICGx1_ASAP7_75t_R reset_x_ICGx1_ASAP7_75t_R u_reset_x_gate ();
  bind ICGx2_ASAP7_75t_R reset_x_ICGx2_ASAP7_75t_R u_reset_x_gate ();
  bind ICGx3_ASAP7_75t_R reset_x_ICGx3_ASAP7_75t_R u_reset_x_gate ();
  bind ICGx4_ASAP7_75t_R reset_x_ICGx4_ASAP7_75t_R u_reset_x_gate ();
  bind ICGx5_ASAP7_75t_R reset_x_ICGx5_ASAP7_75t_R u_reset_x_gate ();

  // ================================================================
  // Control outputs
  // ================================================================

  localparam int CORE_PORTS = 6;
  localparam int FAB_PORTS  = 15;

  string core_names [CORE_PORTS] = '{"put_tready", "idx_tvalid", "page_tvalid", "page_tlast",
                                     "vic_tready", "scan_out"};
  string fab_names [FAB_PORTS] = '{"axi_awvalid", "axi_awid", "axi_awlen", "axi_awsize",
                                   "axi_awburst", "axi_wvalid", "axi_wlast", "axi_bready",
                                   "axi_arvalid", "axi_arid", "axi_arlen", "axi_arsize",
                                   "axi_arburst", "axi_rready", "axi_wstrb"};

  function automatic logic [CORE_PORTS-1:0] core_unknown();
    return {$isunknown(scan_out), $isunknown(vic_tready), $isunknown(page_tlast),
            $isunknown(page_tvalid), $isunknown(idx_tvalid), $isunknown(put_tready)};
  endfunction

  function automatic logic [FAB_PORTS-1:0] fab_unknown();
    return {$isunknown(axi_wstrb), $isunknown(axi_rready), $isunknown(axi_arburst),
            $isunknown(axi_arsize), $isunknown(axi_arlen), $isunknown(axi_arid),
            $isunknown(axi_arvalid), $isunknown(axi_bready), $isunknown(axi_wlast),
            $isunknown(axi_wvalid), $isunknown(axi_awburst), $isunknown(axi_awsize),
            $isunknown(axi_awlen), $isunknown(axi_awid), $isunknown(axi_awvalid)};
  endfunction

  // ================================================================
  // Clocks and reset
  // ================================================================

  real core_half_ns   = 0.476;
  real fab_half_ns    = 0.714;
  int  reset_cycles   = 32;
  int  check_cycles   = 400;
  int  gates_total    = 0;
  int  gates_unknown  = 0;

  always #(core_half_ns) clk_core = ~clk_core;
  always #(fab_half_ns) clk_fab = ~clk_fab;

  int core_samples = 0;
  int fab_samples  = 0;
  int core_misses [CORE_PORTS];
  int fab_misses [FAB_PORTS];
  bit core_window = 1'b0;
  bit fab_window  = 1'b0;
  int core_ended_at = -1;
  int fab_ended_at  = -1;

  initial begin
    void'($value$plusargs("check_cycles=%d", check_cycles));

    // Both pins fall just after time 0, an edge for the asynchronous assertion
    #0.05;
    $display("START core_unknown=%b fab_unknown=%b", core_unknown(), fab_unknown());
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    repeat (reset_cycles) @(posedge clk_fab);
    repeat (reset_cycles) @(posedge clk_core);
    $display("GATES total=%0d unknown_at_start=%0d", gates_total, gates_unknown);

    // Release away from both clock edges
    @(negedge clk_core);
    #0.1;
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    fork
      begin
        repeat (4) @(posedge clk_core);
        core_ended_at = int'($realtime * 1000);
        core_window = 1'b1;
        repeat (check_cycles) @(posedge clk_core);
        core_window = 1'b0;
      end
      begin
        repeat (4) @(posedge clk_fab);
        fab_ended_at = int'($realtime * 1000);
        fab_window = 1'b1;
        repeat (check_cycles) @(posedge clk_fab);
        fab_window = 1'b0;
      end
    join

    $display("RESET core_end_ps=%0d fab_end_ps=%0d", core_ended_at, fab_ended_at);
    for (int port = 0; port < CORE_PORTS; port++)
      $display("PORT clk_core %s %0d %0d", core_names[port], core_samples, core_misses[port]);
    for (int port = 0; port < FAB_PORTS; port++)
      $display("PORT clk_fab %s %0d %0d", fab_names[port], fab_samples, fab_misses[port]);
    $display("END");
    $finish;
  end

  // ================================================================
  // Sampling
  // ================================================================

  // Outputs are sampled mid-cycle, after the edge's logic has settled,
  // from the reset's last edge on
  always @(negedge clk_core) begin
    if (core_window) begin
      logic [CORE_PORTS-1:0] unknown;
      unknown = core_unknown();
      core_samples++;
      for (int port = 0; port < CORE_PORTS; port++)
        if (unknown[port])
          core_misses[port]++;
    end
  end

  always @(negedge clk_fab) begin
    if (fab_window) begin
      logic [FAB_PORTS-1:0] unknown;
      unknown = fab_unknown();
      fab_samples++;
      for (int port = 0; port < FAB_PORTS; port++)
        if (unknown[port])
          fab_misses[port]++;
    end
  end

endmodule
