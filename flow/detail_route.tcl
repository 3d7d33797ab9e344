# ----------------------------------------------------------------
# detail_route.tcl  Detailed routing after a clean global route
# ----------------------------------------------------------------

set ::clock_tree_built 1

source $env(FLOW_DIR)/setup.tcl
read_stage
read_constraints
set_thread_count $env(THREADS)

# Detailed routing is worth its time only from a global route that exceeds no
# edge's real track count and misses setup by 50 ps at most. Edges over the
# adjusted capacity that still have free tracks are reported, not refused.
lassign $env(GRT_OVERFLOW) adjusted full_edges
estimate_parasitics -global_routing
set slack [sta::worst_slack -max]
puts [format "route: global route %d tracks over the adjusted capacity, %d edges full, worst setup slack %.1f ps" \
  $adjusted $full_edges $slack]
if {$full_edges > 0 || $slack < -50} {
  puts "route: not run"
  exit 1
}

# ================================================================
# Filler
# ================================================================

# Every free site gets a filler or decap cell, so that each row's n-well runs
# unbroken to its taps. Both threshold voltages are offered, because the
# filler must match the implant of the cells beside it. They go in before
# routing since the decaps carry M1 shapes of their own.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr physical [[$inst getMaster] getType]
}
puts [format "route: %d taps, %d filler and decap cells of %d kinds" \
  [dict get $physical CORE_WELLTAP] [dict get $physical CORE_SPACER] [llength $fillers]]

# ================================================================
# Routing
# ================================================================

set_routing_layers -signal M1-M7 -clock M4-M7
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 0

# The database and DEF are written before extraction, which drops the
# router's patches
write_stage route

# ================================================================
# Reports
# ================================================================

set channel [open $stage_dir/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route: $markers DRC markers"

extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules {*}$env(EXTRACT_OPTIONS)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/route_setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $stage_dir/route_setup_ends.rpt
report_checks -path_delay min -group_path_count 50 -format end > $stage_dir/route_hold_ends.rpt
report_worst_slack -max -digits 1 > $stage_dir/route_slack.rpt
report_tns -digits 1 >> $stage_dir/route_slack.rpt
report_worst_slack -min -digits 1 >> $stage_dir/route_slack.rpt
report_design_area >> $stage_dir/route_slack.rpt
