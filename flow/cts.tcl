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
# their registers. They join the register tree after it.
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

# The register tree's leaf nets under a root net, through tree buffers
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } else {
        set has_sink 1
      }
    }
    if {$has_sink} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

foreach {iterm root} $sram_clocks {
  lassign [[$iterm getInst] getLocation] macro_x macro_y
  set box [[$iterm getInst] getBBox]
  set best $root
  set best_distance inf
  foreach net [leaf_nets $root] {
    set driver [driver_of $net]
    if {$driver eq ""} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
}
puts "cts: SRAM clock pins hung on the nearest leaf of their register tree"

write_stage cts_tree
