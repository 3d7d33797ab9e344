# ----------------------------------------------------------------
# place.tcl  Placement, scan stitching and timing repair
# ----------------------------------------------------------------

source $env(FLOW_DIR)/setup.tcl
read_stage
read_constraints
set_thread_count $env(THREADS)

# The layout leaves scan_en free, unlike the functional mode, so that the
# enable tree and the shift paths are timed and repaired as well.
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture, and shift runs at 5 ns. Its
# tree is bounded to that period here, so that repair builds a tree for it
# without racing it to 952 ps.
set_max_delay 5000 -from [get_ports scan_en]

# Signals stay on M2 to M7, since M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7

# ================================================================
# Global placement and stitching
# ================================================================

global_placement -timing_driven -routability_driven -density 0.60

source $env(FLOW_DIR)/scan_stitch.tcl

# ================================================================
# Channel fences
# ================================================================

# Each channel becomes an exclusive fence, so that the legalizer keeps out all
# logic but that of the unit whose macros face it. Fencing before global
# placement cost a fifth more wire, so the fence takes the unit's cells that
# the placer put in the channel and the cells right at the macro pins, and the
# rest is pushed out by legalization.
set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

proc pin_logic {macros unit} {
  set found {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || $net eq "NULL"} continue
      foreach other [$net getITerms] {
        set inst [$other getInst]
        set master [$inst getMaster]
        if {$inst eq $macro || [$master isBlock] || [$master isSequential]} continue
        if {[string match ICG* [$master getName]] || ![string match "$unit.*" [$inst getName]]} continue
        dict set found $inst 1
      }
    }
  }
  dict keys $found
}

set channels {}
set claims {}
set index 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set facing {}
  foreach macro $macros {
    set edge [$macro getBBox]
    if {[$edge xMin] <= [lindex $area 2] && [lindex $area 0] <= [$edge xMax] &&
        [$edge yMin] <= [lindex $area 3] && [lindex $area 1] <= [$edge yMax]} {
      lappend facing $macro
    }
  }
  set unit [lindex [split [[lindex $facing 0] getName] .] 0]
  foreach inst [pin_logic $facing $unit] {
    dict lappend claims $inst $index
  }
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![string match "$unit.*" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$x >= [lindex $area 0] && $x < [lindex $area 2] && $y >= [lindex $area 1] && $y < [lindex $area 3]} {
      dict lappend claims $inst $index
    }
  }
  lappend channels $index $area $unit
  odb::dbBlockage_destroy $blockage
  incr index
}

foreach {index area unit} $channels {
  set region [odb::dbRegion_create $block "channel_$index"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$area
  set group [odb::dbGroup_create $region "channel_$index"]
  dict for {inst owners} $claims {
    if {[lsort -unique $owners] eq $index} {
      $group addInst $inst
    }
  }
  puts "place: fence channel_$index holds [llength [$group getInsts]] cells of $unit"
}

# ================================================================
# Repair and legalization
# ================================================================

estimate_parasitics -placement
repair_design
puts "place: [adopt_buffers] repair buffers joined the channel fences"
detailed_placement

estimate_parasitics -placement
repair_timing -setup
puts "place: [adopt_buffers] repair buffers joined the channel fences"
detailed_placement
optimize_mirroring
check_placement -verbose

# ================================================================
# Reports
# ================================================================

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $stage_dir/setup_ends.rpt
report_worst_slack -max -digits 1 > $stage_dir/slack.rpt
report_tns -digits 1 >> $stage_dir/slack.rpt
report_design_area >> $stage_dir/slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

write_stage place
