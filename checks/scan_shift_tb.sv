// ----------------------------------------------------------------
// scan_shift_tb.sv  Shift bench for the scan chains of the netlist
// ----------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // ================================================================
  // Ports
  // ================================================================

  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fab_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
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

  // ================================================================
  // Clocks and run length
  // ================================================================

  int core_period_ps = 10000;
  int fab_period_ps  = 14000;
  int core_cycles    = 1500;
  int fab_cycles     = 1200;
  int core_done      = 0;
  int fab_done       = 0;
  int log_file;

  initial begin
    void'($value$plusargs("core_period_ps=%d", core_period_ps));
    void'($value$plusargs("fab_period_ps=%d", fab_period_ps));
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("fab_cycles=%d", fab_cycles));
    log_file = $fopen("shift.log", "w");
    scan_in = $urandom;
  end

  always #(core_period_ps / 2000.0) clk_core = ~clk_core;
  always #(fab_period_ps / 2000.0) clk_fab = ~clk_fab;

  // ================================================================
  // Shift and record
  // ================================================================

  // Each line holds the scan inputs taken at the last rising edge and the
  // scan outputs after it. New inputs change at the falling edge.
  always @(negedge clk_core) begin
    if (core_done < core_cycles) begin
      $fdisplay(log_file, "C %b %b", scan_in[29:0], scan_out[29:0]);
      scan_in[29:0] <= $urandom;
      core_done <= core_done + 1;
    end
  end

  always @(negedge clk_fab) begin
    if (fab_done < fab_cycles) begin
      $fdisplay(log_file, "F %b %b", scan_in[31:30], scan_out[31:30]);
      scan_in[31:30] <= $urandom;
      fab_done <= fab_done + 1;
    end
  end

  initial begin
    wait (core_done == core_cycles && fab_done == fab_cycles);
    $fdisplay(log_file, "END");
    $fclose(log_file);
    $finish;
  end

endmodule
