// ----------------------------------------------------------------
// sram_idle_probe.sv  Enable and access counts at one SRAM macro
// ----------------------------------------------------------------

`timescale 1ns/1ps

module sram_idle_probe #(
  parameter int ADDR_W = 8
) (
  input logic              clk,
  input logic              ce_in,
  input logic              we_in,
  input logic [ADDR_W-1:0] addr_in
);

  // ================================================================
  // Counts after the end of core reset
  // ================================================================

  int enables;
  int late_enables [$];
  int writes;
  int reads;
  int unknown_controls;
  int unwritten_reads;
  int repeat_reads;
  int seen_mark = -1;
  int window_enables;

  bit                written [int];
  bit                last_was_read;
  logic [ADDR_W-1:0] last_read_addr;

  always @(posedge clk) begin
    if (!sram_idle_top.after_reset) begin
      written.delete();
      last_was_read = 1'b0;
    end else begin
      if (ce_in !== 1'b0) begin
        // Only enables after the latest port transfer are kept
        if (seen_mark != sram_idle_top.mark_cycle) begin
          seen_mark = sram_idle_top.mark_cycle;
          late_enables.delete();
        end
        enables++;
        late_enables.push_back(sram_idle_top.core_cycle);
        if ($isunknown({ce_in, we_in, addr_in})) begin
          unknown_controls++;
          last_was_read = 1'b0;
        end else if (we_in) begin
          writes++;
          written[int'(addr_in)] = 1'b1;
          last_was_read = 1'b0;
        end else begin
          reads++;
          if (!written.exists(int'(addr_in)))
            unwritten_reads++;
          if (last_was_read && last_read_addr == addr_in)
            repeat_reads++;
          last_was_read = 1'b1;
          last_read_addr = addr_in;
        end
      end else begin
        last_was_read = 1'b0;
      end
    end
  end

  // The idle window runs from the cycle after the last port transfer
  final begin
    window_enables = 0;
    foreach (late_enables[index])
      if (late_enables[index] > sram_idle_top.mark_cycle)
        window_enables++;
    $display("SRAM %m enables=%0d window=%0d writes=%0d reads=%0d unknown=%0d unwritten=%0d repeats=%0d",
             enables, window_enables, writes, reads, unknown_controls, unwritten_reads, repeat_reads);
  end

endmodule
