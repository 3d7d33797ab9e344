# ----------------------------------------------------------------
# otaru_func.sdc  Functional mode constraints
# ----------------------------------------------------------------

# ================================================================
# Clocks
# ================================================================

set core_period 952
set fab_period  1428

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab  -period $fab_period  [get_ports clk_fab]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the registered resets follow the synchronizers
set_case_analysis 0 [get_ports scan_mode]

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

# Stream interfaces on clk_core
set_port_budget put_*  $core_reference 380
set_port_budget idx_*  $core_reference 380
set_port_budget page_* $core_reference 475
set_port_budget vic_*  $core_reference 475

# AXI4 master on clk_fab
set_port_budget axi_*  $fab_reference  640

# Scan chains 30 and 31 hold the clk_fab flops and the others the clk_core
# flops. The scan enables are timed on clk_core and reach the clk_fab flops
# under the crossing bound below.
set fab_scan  {scan_in[30] scan_in[31] scan_out[30] scan_out[31]}
set core_scan {scan_en scan_mode}
for {set chain 0} {$chain < 30} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget $core_scan $core_reference [expr {0.4 * $core_period}]
set_port_budget $fab_scan  $fab_reference  [expr {0.4 * $fab_period}]

# ================================================================
# Resets
# ================================================================

# The reset pins are asynchronous. Each reaches only its synchronizer's
# clears, the registered copy behind the second stage and the handshake
# outputs that fall with the pin, and never the logic cones, which take the
# registered copy. Every such path is bounded to one period of the pin's
# clock, so that a handshake falls within the cycle of the pin and a release
# settles before the next edge. Hold is not checked because the pin is not
# related to either clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $fab_period -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# ================================================================
# Clock-domain crossings
# ================================================================

# The only paths between the clocks are Gray pointers into two-stage
# synchronizers, FIFO words that those pointers qualify, and the resets carried
# into the other domain. A bound of one clk_core period keeps every pointer bit
# within one step of the others and settles a FIFO word before its pointer
# arrives. Hold is not checked because the clocks are asynchronous.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
