// ----------------------------------------------------------------
// power_top.sv  Activity window around the top-level testbench
// ----------------------------------------------------------------

`timescale 1ns/1ps

module power_top;

  import otaru_tb_pkg::core_cycle;
  import otaru_tb_pkg::fail_count;

  otaru_tb bench ();

  // ----------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------

  string test_name = "workload";
  string saif_file = "activity.saif";
  int    window_cycles = 2000;
  int    settle_cycles = 1000;
  int    open_cycle = -1;
  real   open_time;
  int    put_beats;
  int    vic_beats;
  int    page_beats;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("saif=%s", saif_file));
    void'($value$plusargs("window=%d", window_cycles));
    void'($value$plusargs("settle=%d", settle_cycles));
  end

  // ----------------------------------------------------------------
  // Window start per run
  // ----------------------------------------------------------------

  // Idle opens once the configuration readback has left and the block has
  // been quiet for the settle time. Partial opens after the settle time in
  // put beats at the quarter rate, and the workload at the bench's own
  // throughput window, where puts and relocation overlap.
  function automatic bit ready_to_open();
    case (test_name)
      "idle":
        return bench.idx_transfers > 0 && bench.put_queue.size() == 0 && bench.put_current == null
               && int'(core_cycle) - bench.last_activity >= settle_cycles;
      "partial":
        return bench.put_transfers >= settle_cycles;
      "workload":
        return bench.window_start > 0 && int'(core_cycle) >= bench.window_start;
      default:
        return 0;
    endcase
  endfunction

  // Workload and partial end early when their traffic runs out
  function automatic bit traffic_ended();
    case (test_name)
      "partial":  return bench.put_queue.size() == 0;
      "workload": return bench.put_queue.size() == 0 || bench.vic_queue.size() == 0;
      default:    return 0;
    endcase
  endfunction

  // ----------------------------------------------------------------
  // Window
  // ----------------------------------------------------------------

  // Sampled half a period after the rising edge, so both window edges lie
  // away from every clock edge of clk_core
  always @(negedge bench.clk_core) begin
    if (open_cycle < 0 && ready_to_open()) begin
      open_cycle = int'(core_cycle);
      open_time = $realtime;
      put_beats = bench.put_transfers;
      vic_beats = bench.vic_transfers;
      page_beats = bench.page_transfers;
      $display("WINDOW open cycle %0d time %0.3f", open_cycle, open_time);
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
    end else if (open_cycle >= 0 && (int'(core_cycle) - open_cycle >= window_cycles || traffic_ended())) begin
      $display("WINDOW close cycle %0d time %0.3f cycles %0d failures %0d put %0d vic %0d page %0d",
               core_cycle, $realtime, int'(core_cycle) - open_cycle, fail_count,
               bench.put_transfers - put_beats, bench.vic_transfers - vic_beats,
               bench.page_transfers - page_beats);
      $finish;
    end
  end

  final
    if (open_cycle < 0)
      $display("WINDOW never opened at cycle %0d, failures %0d", core_cycle, fail_count);

endmodule
