# ----------------------------------------------------------------
# power.tcl  Cell power of the routed block for one activity file
# ----------------------------------------------------------------

foreach lib $env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $env(POWER_NETLIST)
link_design otaru
read_spef $env(POWER_SPEF)

# ================================================================
# Clocks and modes
# ================================================================

create_clock -name clk_core -period $env(POWER_CORE_PERIOD) [get_ports clk_core]
create_clock -name clk_fab  -period $env(POWER_FAB_PERIOD)  [get_ports clk_fab]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ================================================================
# Activity and power
# ================================================================

read_saif -scope power_top/bench/dut $env(POWER_SAIF)
puts "POWER begin"
report_activity_annotation
report_power -digits 6
puts "POWER end"

# Every macro by its Liberty view
puts "MACROS begin"
report_power -instances [get_cells -filter "ref_name =~ fakeram*" *] -digits 6 -format json
puts "MACROS end"
