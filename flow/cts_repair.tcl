# ----------------------------------------------------------------
# cts_repair.tcl  Port register balance and repair behind the tree
# ----------------------------------------------------------------

# The port budgets count from the mean arrival at the port registers once the
# tree is built. The constraints are read in a session of their own, because
# read again over the ideal ones they kept the ideal input delays.
set ::clock_tree_built 1

source $env(FLOW_DIR)/setup.tcl
read_stage
read_constraints
set_thread_count $env(THREADS)

unset_case_analysis [get_ports scan_en]
set_max_delay 5000 -from [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# ================================================================
# Port register balance
# ================================================================

# Registers within four cells of a stream or AXI4 port, forward from inputs
# and backward from outputs
proc port_registers {} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {![regexp {^(put|idx|page|vic|axi)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {$forward != [$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} continue
          if {[$master isSequential]} {
            dict set found [$inst getName] 1
            continue
          }
          foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && ($forward ? [$term isOutputSignal] : [$term isInputSignal])} {
              lappend next [$term getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return $found
}

# Arrival at each port register's clock pin by clock, slow corner
proc port_arrivals {registers} {
  set arrivals {}
  foreach clock {clk_core clk_fab} {
    set sinks [::clock_arrival::sinks $clock]
    set corner [lindex [dict keys $sinks] 0]
    foreach {pin time} [dict get $sinks $corner] {
      set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
      if {[dict exists $registers $name]} {
        dict set arrivals $clock $pin $time
      }
    }
  }
  return $arrivals
}

proc report_port_skew {arrivals label} {
  dict for {clock pins} $arrivals {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set spread [expr {max([tcl::mathfunc::max {*}$times] - $mean, $mean - [tcl::mathfunc::min {*}$times])}]
    puts [format "cts: %s port registers on %s, %d, mean %.1f ps, widest %.1f ps off" \
      $label $clock [llength $times] $mean $spread]
  }
}

set registers [port_registers]
set arrivals [port_arrivals $registers]
report_port_skew $arrivals before

# Early registers get a delay buffer on their clock pin, and late ones move to
# the input net of their leaf buffer, one tree level up. The window is 20 ps
# either side of the mean, inside the 30 ps that sign-off allows.
set window 20
set delayed 0
set lifted 0
dict for {clock pins} $arrivals {
  set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  dict for {pin time} $pins {
    set name [get_full_name $pin]
    if {$time < $mean - $window} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $name] \
        -buffer_name port_balance -net_name port_balance
      incr delayed
    } elseif {$time > $mean + $window} {
      set iterm [$block findITerm $name]
      set leaf [driver_of [$iterm getNet]]
      if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
      set upper [[$leaf findITerm A] getNet]
      $iterm disconnect
      $iterm connect $upper
      incr lifted
    }
  }
}
puts "cts: $delayed early port registers delayed, $lifted late ones lifted a level"
estimate_parasitics -placement
report_port_skew [port_arrivals $registers] after

# ================================================================
# Repair
# ================================================================

repair_timing -setup
repair_timing -hold -hold_margin 10
puts "cts: [adopt_buffers] repair buffers joined the channel fences"
detailed_placement
check_placement -verbose

# ================================================================
# Reports
# ================================================================

estimate_parasitics -placement
report_clock_latency -digits 1 > $stage_dir/clock.rpt
report_clock_skew -digits 1 >> $stage_dir/clock.rpt
report_port_skew [port_arrivals $registers] final
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $stage_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 50 -format end > $stage_dir/hold_ends.rpt
report_worst_slack -max -digits 1 > $stage_dir/slack.rpt
report_tns -digits 1 >> $stage_dir/slack.rpt
report_worst_slack -min -digits 1 >> $stage_dir/slack.rpt
report_design_area >> $stage_dir/slack.rpt

write_stage cts
