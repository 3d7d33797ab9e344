// ----------------------------------------------------------------
// page_probe.sv  Head stalls in the workload's throughput window
// ----------------------------------------------------------------

`timescale 1ns/1ps

module page_probe;

  typedef enum int { MOVE, NO_DATA, FRAME_WAIT, HEAD_BUSY } stall_t;

  int counts [4][4];
  int cycles;

  // Why a stream moved no beat into its head
  function automatic stall_t reason(logic valid, logic [2:0] head, logic [7:0] ready, logic [7:0] request);
    if (!valid)
      return NO_DATA;
    if (ready[head])
      return MOVE;
    if (request[head])
      return FRAME_WAIT;
    return HEAD_BUSY;
  endfunction

  bit printed;

  // Printed as the window closes, since a failed run ends with no final block
  always @(posedge otaru_tb.clk_core) begin
    if (otaru_tb.window_start > 0 && otaru_tb_pkg::core_cycle >= otaru_tb.window_start
        && (otaru_tb.window_end == 0 || otaru_tb_pkg::core_cycle <= otaru_tb.window_end)) begin
      cycles++;
      counts[reason(otaru_tb.dut.host_valid, otaru_tb.dut.host_head, 8'(otaru_tb.dut.host_ready), 8'(otaru_tb.dut.frm_req))]
            [reason(otaru_tb.dut.rloc_valid, otaru_tb.dut.rloc_head, 8'(otaru_tb.dut.rloc_ready), 8'(otaru_tb.dut.frm_req))]++;
    end
    if (!printed && otaru_tb.window_end > 0 && otaru_tb_pkg::core_cycle > otaru_tb.window_end) begin
      printed = 1'b1;
      report();
    end
  end

  function automatic void report();
    string names [4] = '{"move", "no data", "frame wait", "head busy"};
    $display("PROBE %0d window cycles", cycles);
    for (int host = 0; host < 4; host++)
      $display("PROBE host %s: relocation %s %0d, %s %0d, %s %0d, %s %0d", names[host],
               names[0], counts[host][0], names[1], counts[host][1],
               names[2], counts[host][2], names[3], counts[host][3]);
  endfunction

endmodule

bind otaru_tb page_probe u_page_probe ();
