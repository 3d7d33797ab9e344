# ----------------------------------------------------------------
# eco.tcl  Last timing, slew and marker repair on the routed layout
# ----------------------------------------------------------------

set ::clock_tree_built 1

source $env(FLOW_DIR)/setup.tcl
read_stage
read_constraints
set_thread_count $env(THREADS)

unset_case_analysis [get_ports scan_en]
set_max_delay 5000 -from [get_ports scan_en]
set_routing_layers -signal M1-M7 -clock M4-M7

set extraction [list -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules {*}$env(EXTRACT_OPTIONS)]

proc report_state {label} {
  set violators [sta::max_slew_violation_count]
  puts [format "eco: %s, worst setup %.1f ps, worst hold %.1f ps, %d slew violations" \
    $label [sta::worst_slack -max] [sta::worst_slack -min] $violators]
}

extract_parasitics {*}$extraction
report_state before
report_checks -path_delay min -group_path_count 20 -format end > $stage_dir/eco_hold_before.rpt
report_check_types -max_slew -max_capacitance -violators > $stage_dir/eco_electrical_before.rpt

# ================================================================
# Mending
# ================================================================

# The router's M1 patches beside a pin can widen the cell's own M1 over its
# V0, which the kit's deck rejects. Each cell of the list is mirrored in its
# row and its nets lose their wires, so that the repair's routing takes them
# again with other pin access.
set block [ord::get_db_block]

proc mend_cells {names} {
  set absent {}
  foreach name $names {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      lappend absent $name
      continue
    }
    # The database turns a cell about its origin, so the cell is moved back
    # onto its own site afterwards
    set box [$inst getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $left - [$box xMin]}] [expr {$y + $bottom - [$box yMin]}]
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  return $absent
}

set mend_list {}
set mend [open $env(FLOW_DIR)/eco_mend.txt]
while {[gets $mend line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  regexp {^\s*(\S+)} $line -> name
  lappend mend_list $name
}
close $mend
set absent [mend_cells $mend_list]
if {[llength $absent]} {
  error "eco: no instance [join $absent {, }] to mend"
}
puts "eco: [llength $mend_list] cells mirrored and their nets unrouted"

# ================================================================
# Repair
# ================================================================

# The fillers leave no room for repair cells, so they come out for the
# repair. Only plain fillers go back, because the decaps' M1 shapes would now
# meet routed wires.
remove_fillers
source $env(ECO_REPAIR)

set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER" && [string match FILLER* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_stage eco

# ================================================================
# Reports
# ================================================================

drt::check_drc -output_file $stage_dir/eco_drc.rpt
set channel [open $stage_dir/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco: $markers DRC markers"

extract_parasitics {*}$extraction
report_state after
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/eco_setup_paths.rpt
report_checks -path_delay min -group_path_count 50 -format end > $stage_dir/eco_hold_ends.rpt
report_check_types -max_slew -max_capacitance -violators > $stage_dir/eco_electrical.rpt
report_worst_slack -max -digits 1 > $stage_dir/eco_slack.rpt
report_tns -digits 1 >> $stage_dir/eco_slack.rpt
report_worst_slack -min -digits 1 >> $stage_dir/eco_slack.rpt
report_design_area >> $stage_dir/eco_slack.rpt
