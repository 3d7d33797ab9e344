# ----------------------------------------------------------------
# cts.tcl  Clock trees with the SRAMs on the register tree
# ----------------------------------------------------------------

source $env(FLOW_DIR)/setup.tcl
read_stage
read_constraints
set_thread_count $env(THREADS)

# As in placement, scan_en is left free and bounded to the shift period
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_max_delay 5000 -from [get_ports scan_en]
}
free_scan_enable

set_routing_layers -signal M2-M7 -clock M4-M7

# The platform prices clock wires at about 51 ohm/um, and the trunks run on
# M5 with 19
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ================================================================
# Root clock gates
# ================================================================

# Each unit's root gate goes to the middle of the registers and bank gates
# that it clocks, so that its branch starts inside the unit
proc gated_sinks {gate} {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    return {}
  }
  lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? [$iterm getInst] : [continue]}}
}

set moved 0
foreach gate [$block getInsts] {
  if {![string match *.u_clock_gate.u_icg [$gate getName]]} continue
  set sum_x 0
  set sum_y 0
  set sinks [gated_sinks $gate]
  if {![llength $sinks]} continue
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $gate setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  incr moved
}
puts "cts: $moved root clock gates moved to their units"
detailed_placement

# ================================================================
# Trees
# ================================================================

# The SRAM clock pins leave the nets before the tree, so that the builder
# does not give them a macro tree of their own that clocks them far from
# their registers. They get feeders of their own after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend sram_clocks $iterm $net
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins off the tree"

clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew 25 -sink_clustering_size 24

# ================================================================
# SRAM clock feeders
# ================================================================

# Every macro gets a feeder of its own beside its clock pin, fed from the tree
# net whose arrival plus the feeder and its wire best meets the mean register
# arrival. A macro pin hung straight on a leaf drew up to 100 um of bare wire
# and arrived anywhere from 190 to 1,090 ps.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc fence_at {x y} {
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return ""
}

# The feeder stands 2 um outside the macro edge nearest the pin
proc beside_pin {iterm} {
  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set step [expr {2 * $::dbu}]
  set gaps [list [expr {$x - [$macro xMin]}] west [expr {[$macro xMax] - $x}] east \
    [expr {$y - [$macro yMin]}] south [expr {[$macro yMax] - $y}] north]
  switch [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] {
    west  { set x [expr {[$macro xMin] - $step}] }
    east  { set x [expr {[$macro xMax] + $step}] }
    south { set y [expr {[$macro yMin] - $step}] }
    north { set y [expr {[$macro yMax] + $step}] }
  }
  return [list $x $y]
}

# A macro far from its unit's clock gate (the segment table and bitmap banks
# lie up to 400 um from theirs) gets a copy of that gate beside it instead,
# with the same enable, fed from the ungated tree. Buffering the gated net over
# such a distance left those macros 90 to 200 ps late.
set sram_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set clock_root [[$block findBTerm clk_core] getNet]
set far_gate 60.0
set sram_nets {}
set index 0
foreach {iterm root} $sram_clocks {
  lassign [beside_pin $iterm] x y
  set gate [driver_of $root]
  set distance 0.0
  if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
  }
  if {$gate ne "" && [is_sram_feeder $gate]} {
    # The macro's own gate moves beside it and keeps its net. It takes the
    # size that placement gave the unit's root gate, because the size from
    # synthesis left the table's clock pins 60 ps over the slew limit.
    set unit [lindex [split [$gate getName] .] 0]
    foreach root_gate [list $unit.u_clock_gate.u_icg $unit.u_gate.u_icg] {
      if {[set found [$block findInst $root_gate]] ne "NULL"} {
        $gate swapMaster [$found getMaster]
      }
    }
    $gate setPlacementStatus PLACED
    $gate setLocation $x $y
    if {[set group [$gate getGroup]] ne "NULL"} {
      $group removeInst $gate
    }
    set group [fence_at $x $y]
    if {$group ne ""} {
      $group addInst $gate
    }
    $iterm connect $root
    lappend sram_nets $iterm $clock_root $gate CLK GCLK 45.0
    incr index
    continue
  } elseif {$distance > $far_gate} {
    # Named as a clone of the gate it copies, so that a comparison with the
    # RTL pairs the two
    set feeder [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
    foreach pin {ENA SE} {
      [$feeder findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    lappend sram_nets $iterm $clock_root $feeder CLK GCLK 45.0
  } else {
    set feeder [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$index"]
    lappend sram_nets $iterm $root $feeder A Y 30.0
  }
  $feeder setLocation $x $y
  $feeder setPlacementStatus PLACED
  set group [fence_at $x $y]
  if {$group ne ""} {
    $group addInst $feeder
  }
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$feeder findITerm [lindex $sram_nets end-1]] connect $net
  $iterm connect $net
  incr index
}
global_connect

# Two passes, the second correcting each feeder by its own miss
set core_mean [mean_arrival clk_core]
set targets {}
foreach {iterm root feeder input output delay} $sram_nets {
  dict set targets $feeder $core_mean
}
for {set pass 1} {$pass <= 2} {incr pass} {
  foreach {iterm root feeder input output delay} $sram_nets {
    set pin [$feeder findITerm $input]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect [choose_feed $root $feeder $delay [dict get $targets $feeder]]
  }
  detailed_placement
  estimate_parasitics -placement
  set worst 0.0
  foreach {iterm root feeder input output delay} $sram_nets {
    set miss [expr {[rise_arrival $iterm] - $core_mean}]
    dict set targets $feeder [expr {[dict get $targets $feeder] - $miss}]
    set worst [expr {max($worst, abs($miss))}]
  }
  puts [format "cts: SRAM clock feeders pass %d, register mean %.1f ps, widest miss %.1f ps" $pass $core_mean $worst]
}
puts "cts: [llength [lsearch -all -glob [lmap {a b feeder c d e} $sram_nets {$feeder getName}] *_clone*]] SRAM clock gates copied beside their macros"
puts "cts: [llength [lsearch -all -glob [lmap {a b feeder c d e} $sram_nets {$feeder getName}] *u_bank_gate*]] bank clock gates moved beside their macros"

write_stage cts_tree
