// ----------------------------------------------------------------
// pool_select_check.sv  Older-page slot table writes meet no high macro
// ----------------------------------------------------------------
//
// Bound into the frame pool of the RTL bench builds (make pool-select-check).
// A head writes its older page's slot table (write select 3'b100) only after
// a relocated record that spans a page end has finished in the new page. That
// remainder is at most one record of 515 words, 129 beats, so the new page is
// still below beat 256 and the head holds no high macro of it: the pool's
// cur_high for that head is zero. A select that also named the current high
// half in those cycles would then meet no macro. This check states that
// condition at the pool's input on every cycle of the runs, and counts the
// cycles in which it was tested, so that a run in which no older-page table
// write happens is not taken for a pass.

`timescale 1ns/1ps

module pool_select_check #(
  parameter int HEADS  = 3,
  parameter int MACROS = 8
) (
  input logic                         clk,
  input logic                         rst,
  input logic [HEADS-1:0][2:0]        frm_wr_sel,
  input logic [HEADS-1:0][MACROS-1:0] cur_high
);

  int older_writes;
  int misses;

  always @(posedge clk) begin
    if (!rst) begin
      for (int head = 0; head < HEADS; head++) begin
        if (frm_wr_sel[head][2]) begin
          older_writes++;
          if (cur_high[head] != '0) begin
            misses++;
            otaru_tb_pkg::fail($sformatf("pool select check: head %0d writes its older page's slot table while it holds high macro %0h",
                                         head, cur_high[head]));
          end
        end
      end
    end
  end

  final
    $display("POOL older-page table writes %0d, with a high macro held %0d", older_writes, misses);

endmodule

bind frame_pool pool_select_check #(.HEADS(NUM_HEADS), .MACROS(NUM_MACROS)) u_pool_select_check (
  .clk        (clk),
  .rst        (rst),
  .frm_wr_sel (frm_wr_sel),
  .cur_high   (cur_high)
);
