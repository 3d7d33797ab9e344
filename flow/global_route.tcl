# ----------------------------------------------------------------
# global_route.tcl  Global routing, repair and congestion report
# ----------------------------------------------------------------

set ::clock_tree_built 1

source $env(FLOW_DIR)/setup.tcl
read_stage
read_constraints
set_thread_count $env(THREADS)

unset_case_analysis [get_ports scan_en]
set_max_delay 5000 -from [get_ports scan_en]

# ================================================================
# Layers
# ================================================================

# Signals on M1 to M7, clocks on M4 to M7. M8 and M9 are the power mesh.
set_routing_layers -signal M1-M7 -clock M4-M7

# M1 holds the cell pins and rails and is kept for pin access. M2 and M3 lose
# a third to the cells' pin shapes and the rails' vias. M5 to M7 also carry the
# straps of the grid and, over the frame row, every wire across the macros.
set_global_routing_layer_adjustment M1 0.9
set_global_routing_layer_adjustment M2-M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2

# ================================================================
# Routing and repair
# ================================================================

global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $stage_dir/congestion.rpt -guide_file $stage_dir/route.guide

estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 10
puts "grt: [adopt_buffers] repair buffers joined the channel fences"
global_connect
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -guide_file $stage_dir/route.guide \
  -congestion_report_file $stage_dir/congestion_final.rpt

# ================================================================
# Reports
# ================================================================

estimate_parasitics -global_routing
set overflow [llength [split [string trim [read [set channel [open $stage_dir/congestion.rpt]]]] \n]]
close $channel
puts "grt: congestion report of $overflow lines"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $stage_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 50 -format end > $stage_dir/hold_ends.rpt
report_worst_slack -max -digits 1 > $stage_dir/slack.rpt
report_tns -digits 1 >> $stage_dir/slack.rpt
report_worst_slack -min -digits 1 >> $stage_dir/slack.rpt
report_design_area >> $stage_dir/slack.rpt

write_stage grt
