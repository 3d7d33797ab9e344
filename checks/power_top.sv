// ----------------------------------------------------------------
// power_top.sv  Activity window around the top-level testbench
// ----------------------------------------------------------------

`timescale 1ns/1ps

module power_top;

  import otaru_tb_pkg::core_cycle;
  import otaru_tb_pkg::fail_count;
  import otaru_tb_pkg::fail;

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
  // Rebuild state
  // ----------------------------------------------------------------

  // The wrapper runs on the routed netlist unless POWER_TOP_RTL is defined.
  // Synthesis keeps the register's name on its two flops, with a suffix for
  // the cell kind, and the flops hold the state inverted. Idle is state 0.
  logic rebuild_active;

`ifdef POWER_TOP_RTL
  assign rebuild_active = bench.dut.u_gc_scheduler.rebuild_state_q != 2'd0;
`else
  assign rebuild_active = !(bench.dut.\u_gc_scheduler.rebuild_state_q[0]$_SDFFE_PP0P_ .QN
                            && bench.dut.\u_gc_scheduler.rebuild_state_q[1]$_SDFFE_PP0P_ .QN);
`endif

  // ----------------------------------------------------------------
  // Heap activity
  // ----------------------------------------------------------------

  // The heap's pipeline_busy is the OR of its stage flops: the level valids,
  // the late stores of levels 0 to 5, the level-5 and level-6 waits and the
  // macro writes. The netlist build ORs the same flops, which hold QN.
  logic heap_busy;

`ifdef POWER_TOP_RTL
  assign heap_busy = bench.dut.u_victim_heap.pipeline_busy;
`else
  assign heap_busy = !(bench.dut.\u_victim_heap.g_level[0].valid_q$_SDFF_PP0_ .QN
                       && bench.dut.\u_victim_heap.g_level[1].valid_q$_SDFF_PP0_ .QN
                       && bench.dut.\u_victim_heap.g_level[2].valid_q$_SDFF_PP0_ .QN
                       && bench.dut.\u_victim_heap.g_level[3].valid_q$_SDFF_PP0_ .QN
                       && bench.dut.\u_victim_heap.g_level[4].valid_q$_SDFF_PP0_ .QN
                       && bench.dut.\u_victim_heap.g_level[5].valid_q$_SDFF_PP0_ .QN
                       && bench.dut.\u_victim_heap.g_level[0].u_level.g_late_store.store_q$_SDFF_PP0_ .QN
                       && bench.dut.\u_victim_heap.g_level[1].u_level.g_late_store.store_q$_SDFF_PP0_ .QN
                       && bench.dut.\u_victim_heap.g_level[2].u_level.g_late_store.store_q$_SDFF_PP0_ .QN
                       && bench.dut.\u_victim_heap.g_level[3].u_level.g_late_store.store_q$_SDFF_PP0_ .QN
                       && bench.dut.\u_victim_heap.g_level[4].u_level.g_late_store.store_q$_SDFF_PP0_ .QN
                       && bench.dut.\u_victim_heap.g_level[5].u_level.g_late_store.store_q$_SDFF_PP0_ .QN
                       && bench.dut.\u_victim_heap.level5_wait_q[0]$_SDFF_PP0_ .QN
                       && bench.dut.\u_victim_heap.level5_wait_q[1]$_SDFF_PP0_ .QN
                       && bench.dut.\u_victim_heap.level6_wait_q[0]$_SDFF_PP0_ .QN
                       && bench.dut.\u_victim_heap.level6_wait_q[1]$_SDFF_PP0_ .QN
                       && bench.dut.\u_victim_heap.level6_valid_q$_SDFF_PP0_ .QN
                       && bench.dut.\u_victim_heap.write6_q$_SDFF_PP0_ .QN
                       && bench.dut.\u_victim_heap.write7_q$_SDFF_PP0_ .QN);
`endif

  // ----------------------------------------------------------------
  // Window start per run
  // ----------------------------------------------------------------

  // Idle opens once the configuration readback has left and the block has
  // been quiet for the settle time. Partial opens after the settle time in
  // put beats at the quarter rate, and the workload at the bench's full-load
  // window, where puts, relocation and the second heap rebuild overlap.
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

  // Partial ends early when its traffic runs out. The workload window ends
  // where the bench ends its own, so +window does not apply to it.
  function automatic bit window_full();
    case (test_name)
      "partial":  return int'(core_cycle) - open_cycle >= window_cycles || bench.put_queue.size() == 0;
      "workload": return 0;
      default:    return int'(core_cycle) - open_cycle >= window_cycles;
    endcase
  endfunction

  // ----------------------------------------------------------------
  // Loads in the window
  // ----------------------------------------------------------------

  // Each window cycle is sampled once, after its rising edge, by whichever
  // block below reaches it first
  int rebuild_cycles;
  int heap_cycles;
  int sampled_cycle;

  function automatic void sample_loads();
    if (int'(core_cycle) > sampled_cycle) begin
      sampled_cycle = int'(core_cycle);
      rebuild_cycles += rebuild_active;
      heap_cycles += heap_busy;
    end
  endfunction

  // Puts and relocation count cycles with a put_ or vic_ transfer, which
  // move one beat each
  function automatic void report_loads(int cycles);
    real puts;
    real relocation;
    real rebuild;
    real heap;
    puts = real'(bench.put_transfers - put_beats) / cycles;
    relocation = real'(bench.vic_transfers - vic_beats) / cycles;
    rebuild = real'(rebuild_cycles) / cycles;
    heap = real'(heap_cycles) / cycles;
    $display("power_top: window %0d cycles, puts %0.2f, relocation %0.2f (vic_ transfers), rebuild %0.2f, heap %0.2f (levels busy)",
             cycles, puts, relocation, rebuild, heap);

    // A window without every load counts as a failed check, which the close
    // line carries to the power check. A rebuild that finds no sealed segment
    // pushes nothing, so the heap must also be busy for half the window.
    if (rebuild_cycles < cycles || bench.put_transfers == put_beats || bench.vic_transfers == vic_beats)
      fail($sformatf("full-load window without all three loads: puts %0.2f, relocation %0.2f, rebuild %0.2f",
                     puts, relocation, rebuild));
    if (2 * heap_cycles < cycles)
      fail($sformatf("full-load window with the heap busy in %0d of %0d cycles (%0.2f), under half",
                     heap_cycles, cycles, heap));
  endfunction

  // ----------------------------------------------------------------
  // Window
  // ----------------------------------------------------------------

  function automatic void close_window();
    int cycles;
    cycles = int'(core_cycle) - open_cycle;
    if (test_name == "workload") begin
      sample_loads();
      report_loads(cycles);
    end
    $display("WINDOW close cycle %0d time %0.3f cycles %0d failures %0d put %0d vic %0d page %0d",
             core_cycle, $realtime, cycles, fail_count, bench.put_transfers - put_beats,
             bench.vic_transfers - vic_beats, bench.page_transfers - page_beats);
    $finish;
  endfunction

  // Sampled half a period after the rising edge, so both window edges lie
  // away from every clock edge of clk_core
  always @(negedge bench.clk_core) begin
    if (open_cycle < 0 && ready_to_open()) begin
      open_cycle = int'(core_cycle);
      open_time = $realtime;
      sampled_cycle = open_cycle;
      put_beats = bench.put_transfers;
      vic_beats = bench.vic_transfers;
      page_beats = bench.page_transfers;
      $display("WINDOW open cycle %0d time %0.3f", open_cycle, open_time);
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
    end else if (open_cycle >= 0) begin
      sample_loads();
      if (window_full())
        close_window();
    end
  end

  // The bench sets window_end at a falling edge, and the window closes at
  // that same edge
  always @(bench.window_end)
    if (test_name == "workload" && open_cycle >= 0 && bench.window_end > 0)
      close_window();

  final
    if (open_cycle < 0)
      $display("WINDOW never opened at cycle %0d, failures %0d", core_cycle, fail_count);

endmodule
