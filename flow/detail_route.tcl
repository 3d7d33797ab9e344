# ----------------------------------------------------------------
# detail_route.tcl  Detailed routing after a clean global route
# ----------------------------------------------------------------

set ::clock_tree_built 1

source $env(FLOW_DIR)/setup.tcl
read_stage
read_constraints
set_thread_count $env(THREADS)

# Detailed routing is worth its hour only from a global route with no overflow
# and setup within 50 ps
set grt_log [open $stage_dir/grt.log]
set text [read $grt_log]
close $grt_log
if {![regexp {Total overflow[^\n]*?(\d+)\s*$} [lindex [regexp -all -inline -line {.*[Oo]verflow.*} $text] end] -> overflow]} {
  set overflow -1
}
estimate_parasitics -global_routing
set slack [sta::worst_slack -max]
if {$overflow != 0 || $slack < -50} {
  puts "route: not run, overflow $overflow and worst setup slack [format %.1f $slack] ps"
  exit 1
}

set_routing_layers -signal M1-M7 -clock M4-M7
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 0
puts "route: [llength [split [string trim [read [set channel [open $stage_dir/route_drc.rpt]]]] \n]] lines of DRC report"
close $channel

write_stage route
