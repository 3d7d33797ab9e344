# ----------------------------------------------------------------
# otaru_shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------

# ================================================================
# Clocks
# ================================================================

set shift_period 5000

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_fab  -period $shift_period [get_ports clk_fab]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Test mode holds the registered resets off, so scan alone sets every register
set_case_analysis 1 [get_ports scan_mode]

# ================================================================
# Derates
# ================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their arcs carry twice the margin
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_2048x39 fakeram_32x46 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ================================================================
# Port drivers and loads
# ================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ================================================================
# Port budgets
# ================================================================

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set fab_reference  [at_mean_arrival clk_fab]
set shift_budget   [expr {0.4 * $shift_period}]

proc set_port_budget {pattern reference budget} {
  set inputs  [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {[llength $inputs]} {
    set_input_delay  {*}$reference -max $budget $inputs
    set_input_delay  {*}$reference -add_delay -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $budget $outputs
    set_output_delay {*}$reference -add_delay -min 0 $outputs
  }
}

# Ports of clk_core
set_port_budget put_*      $core_reference $shift_budget
set_port_budget idx_*      $core_reference $shift_budget
set_port_budget page_*     $core_reference $shift_budget
set_port_budget vic_*      $core_reference $shift_budget
# The reset pins reach only the synchronizer clears and the handshake
# outputs here, and the tester drives them as inputs of their own clock
set_port_budget core_rst_n $core_reference $shift_budget

# Ports of clk_fab
set_port_budget axi_*      $fab_reference  $shift_budget
set_port_budget fab_rst_n  $fab_reference  $shift_budget

# Scan chains 30 and 31 hold the clk_fab flops and the others the clk_core
# flops. The scan enables are timed on clk_core and reach the clk_fab flops
# under the crossing bound below.
set fab_scan  {scan_in[30] scan_in[31] scan_out[30] scan_out[31]}
set core_scan {scan_en scan_mode}
for {set chain 0} {$chain < 30} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget $core_scan $core_reference $shift_budget
set_port_budget $fab_scan  $fab_reference  $shift_budget

# ================================================================
# Clock-domain crossings
# ================================================================

# No chain crosses the clocks, but the functional crossings stay in the
# netlist. They keep the functional bound of one clk_core period on the Gray
# pointers, FIFO words and carried resets, and hold is not checked because the
# clocks are asynchronous.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
