// ----------------------------------------------------------------
// sram_idle_top.sv  Top-level bench with SRAM enable probes
// ----------------------------------------------------------------

`timescale 1ns/1ps

module sram_idle_top;

  otaru_tb u_tb ();

  // The bench holds both reset pins low from the start, which gives a
  // four-state run no falling edge, so they rise and fall once before the
  // first clock edge to start the asynchronous assertion.
  initial begin
    u_tb.core_rst_n = 1'b1;
    u_tb.fab_rst_n  = 1'b1;
    #0.01;
    u_tb.core_rst_n = 1'b0;
    u_tb.fab_rst_n  = 1'b0;
  end

  bind fakeram7_256x256 sram_idle_probe #(.ADDR_W(8))  u_sram_idle_probe (.*);
  bind fakeram_256x64   sram_idle_probe #(.ADDR_W(8))  u_sram_idle_probe (.*);
  bind fakeram7_2048x39 sram_idle_probe #(.ADDR_W(11)) u_sram_idle_probe (.*);
  bind fakeram_32x46    sram_idle_probe #(.ADDR_W(5))  u_sram_idle_probe (.*);
  bind fakeram7_64x28   sram_idle_probe #(.ADDR_W(6))  u_sram_idle_probe (.*);

  // ================================================================
  // End of core reset
  // ================================================================

  // Reset ends on the fourth rising edge of clk_core after the pin rises, and
  // the flag is set on the third so that probes see it at the fourth
  int  core_cycle;
  int  release_edges;
  bit  after_reset;

  always @(posedge u_tb.clk_core or negedge u_tb.core_rst_n) begin
    if (!u_tb.core_rst_n) begin
      release_edges <= 0;
      after_reset   <= 1'b0;
    end else begin
      if (release_edges < 4)
        release_edges <= release_edges + 1;
      after_reset <= release_edges >= 2;
    end
  end

  always @(posedge u_tb.clk_core)
    core_cycle <= core_cycle + 1;

  // ================================================================
  // Last transfer on any port
  // ================================================================

  int mark_cycle;
  int reset_end_cycle = -1;

  always @(posedge u_tb.clk_core) begin
    if (after_reset && reset_end_cycle < 0)
      reset_end_cycle <= core_cycle;
    if ((u_tb.put_tvalid && u_tb.put_tready) || (u_tb.idx_tvalid && u_tb.idx_tready)
        || (u_tb.page_tvalid && u_tb.page_tready) || (u_tb.vic_tvalid && u_tb.vic_tready))
      mark_cycle <= core_cycle;
  end

  always @(posedge u_tb.clk_fab) begin
    if ((u_tb.axi_awvalid && u_tb.axi_awready) || (u_tb.axi_wvalid && u_tb.axi_wready)
        || (u_tb.axi_arvalid && u_tb.axi_arready) || (u_tb.axi_rvalid && u_tb.axi_rready)
        || (u_tb.axi_bvalid && u_tb.axi_bready))
      mark_cycle <= core_cycle;
  end

  final
    $display("WINDOW reset_end=%0d last_transfer=%0d end=%0d", reset_end_cycle, mark_cycle, core_cycle);

endmodule
