# ----------------------------------------------------------------
# cts_repair.tcl  Port register balance and repair behind the tree
# ----------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers once the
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
set dbu   [$block getDbUnitsPerMicron]

# ================================================================
# Port register balance
# ================================================================

# Port registers are found as sign-off finds them, by the timing graph: the
# registers that an input port reaches and those that drive an output port,
# through the port buffers and the gates at the top. Each is kept with its
# interface, named by the port prefix.
proc port_registers {} {
  set found {}
  foreach interface {put idx page vic axi scan} {
    set pattern [expr {$interface eq "scan" ? "scan_*" : "${interface}_*"}]
    set inputs  [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {$interface eq "scan"} {
      set inputs [get_ports -quiet scan_in*]
    }
    set pins {}
    if {[llength $inputs]} {
      lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat]
    }
    if {[llength $outputs]} {
      lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat]
    }
    foreach pin $pins {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell]} {
        dict set found [get_full_name $cell] $interface
      }
    }
  }
  return $found
}

# Arrival at each port register's clock pin by clock, slow corner
proc port_arrivals {registers} {
  set arrivals {}
  foreach clock {clk_core clk_fab} {
    set sinks [::clock_arrival::sinks $clock]
    set ::register_mean($clock) [mean_of $sinks]
    set corner [lindex [dict keys $sinks] 0]
    foreach {pin time} [dict get $sinks $corner] {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $registers $name]} {
        dict set arrivals $clock $pin $time
      }
    }
  }
  return $arrivals
}

proc report_port_skew {arrivals label} {
  dict for {clock pins} $arrivals {
    set mean $::register_mean($clock)
    set by_interface {}
    dict for {pin time} $pins {
      set interface [dict get $::registers [get_full_name [get_cells -of_objects $pin]]]
      dict lappend by_interface $interface [expr {$time - $mean}]
    }
    dict for {interface offsets} $by_interface {
      set widest [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
      puts [format "cts: %s port registers of %s on %s, %d, register mean %.1f ps, %.1f to %.1f ps off, widest %.1f" \
        $label $interface $clock [llength $offsets] $mean [tcl::mathfunc::min {*}$offsets] \
        [tcl::mathfunc::max {*}$offsets] $widest]
    }
  }
}

proc mean_of {sinks} {
  set pins [dict get $sinks [lindex [dict keys $sinks] 0]]
  expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}
}

# ================================================================
# Unit clock gates
# ================================================================

# The builder balances the gated branches against the free ones only roughly.
# A unit root gate whose registers arrive over 15 ps late moves its clock pin
# one level up the tree, and one over 15 ps early gets a delay buffer there.
# No gate or register joins a net that feeds a frame macro's clock, because
# the router would then take that net for a leaf and route its long feed on
# the signal layers.
set core_sinks [dict get [set sinks [::clock_arrival::sinks clk_core]] [lindex [dict keys $sinks] 0]]
set core_mean [mean_of $sinks]
set raised 0
set slowed 0
foreach gate [$block getInsts] {
  if {![string match *.u_clock_gate.u_icg [$gate getName]]} continue
  set output [$gate findITerm GCLK]
  if {[$output getNet] eq "NULL"} continue
  set times {}
  foreach pin [get_fanout -from [sta::db_to_sta_pin $output] -endpoints_only -flat] {
    if {[dict exists $core_sinks $pin]} {
      lappend times [dict get $core_sinks $pin]
    }
  }
  if {![llength $times]} continue
  set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $core_mean}]
  set clock_pin [$gate findITerm CLK]
  set feed [driver_of [$clock_pin getNet]]
  if {$offset > 15 && $feed ne "" && [string match BUF* [[$feed getMaster] getName]]
      && ![feeds_frame_clock [[$feed findITerm A] getNet]]} {
    set upper [[$feed findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    incr raised
  } elseif {$offset < -15} {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [list [get_full_name [sta::db_to_sta_pin $clock_pin]]] \
      -buffer_name gate_balance -net_name gate_balance
    incr slowed
  }
  puts [format "cts: %s registers %.1f ps off the mean" [$gate getName] $offset]
}
puts "cts: $raised unit clock gates raised a level, $slowed delayed"
estimate_parasitics -placement

# ================================================================
# SRAM clock feeders
# ================================================================

# A macro still over 20 ps early gets BUFx4f delay buffers in series behind
# its feeder, one for each 20 ps, in the feeder's fence. Correcting the feeder
# choice by its own miss was tried first, and 43 of its 48 moves left the
# macro further off the mean, because a feeder's long input wire slows the net
# it joins.
set core_mean [mean_arrival clk_core]
set feeders {}
set delays 0
foreach inst [$block getInsts] {
  if {![is_sram_feeder $inst]} continue
  foreach iterm [[[output_of $inst] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend feeders $iterm $inst
    }
  }
}
foreach {macro_pin feeder} $feeders {
  set early [expr {$core_mean - [rise_arrival $macro_pin]}]
  set count [expr {int(round($early / 20.0))}]
  set pin_name [get_full_name [sta::db_to_sta_pin $macro_pin]]
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [list $pin_name] \
      -buffer_name sram_clock_delay -net_name sram_clock_delay
    set buffer [driver_of [$macro_pin getNet]]
    $buffer setLocation {*}[$feeder getLocation]
    if {[$feeder getGroup] ne "NULL"} {
      [$feeder getGroup] addInst $buffer
    }
    incr delays
  }
}
set feeders [lmap {macro_pin feeder} $feeders {set macro_pin}]
global_connect
detailed_placement
estimate_parasitics -placement
puts "cts: $delays SRAM clock delay buffers"

set registers [port_registers]
set arrivals [port_arrivals $registers]
report_port_skew $arrivals before

# A late register is lifted to the input net of its leaf buffer only when
# the estimated wires bring it over 5 ps nearer the mean with at most 60 ps
# of clock slew at its pin. Far from its leaf buffer, a lifted register
# hangs a long branch on the upper net, and its slew can pass the 60 ps at
# TT that sign-off allows.
set lift_slew 60.0
set lift_gain 5.0
proc lift_if_earlier {iterm mean} {
  set name [get_full_name [sta::db_to_sta_pin $iterm]]
  set home [$iterm getNet]
  set leaf [driver_of $home]
  set before [rise_arrival $iterm]
  $iterm disconnect
  $iterm connect [[$leaf findITerm A] getNet]
  estimate_parasitics -placement
  set after [rise_arrival $iterm]
  set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
  if {$slew <= $::lift_slew && abs($after - $mean) < abs($before - $mean) - $::lift_gain} {
    puts [format "cts: %s lifted, %.1f ps off the mean, was %.1f, slew %.1f ps" $name \
      [expr {$after - $mean}] [expr {$before - $mean}] $slew]
    return 1
  }
  $iterm disconnect
  $iterm connect $home
  estimate_parasitics -placement
  puts [format "cts: %s stays %.1f ps off the mean; lifted it read %.1f ps off, slew %.1f ps" $name \
    [expr {$before - $mean}] [expr {$after - $mean}] $slew]
  incr ::kept
  return 0
}

# Early registers get a delay buffer on their clock pin, and late ones are
# lifted as above. Only registers over 35 ps off the mean are moved, inside
# the 5% of the period (47.6 ps on clk_core) that sign-off allows. A window
# of 20 ps delayed 1,284 registers, moved the mean itself by 2 ps and cost
# 260 ps of setup slack, and a second and third pass raised the same bank
# gates again and left put registers 190 ps late.
set window 35
set delayed 0
set kept 0
set lifted 0
dict for {clock pins} $arrivals {
  set mean $::register_mean($clock)
  dict for {pin time} $pins {
    set name [get_full_name $pin]
    if {$time < $mean - $window} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $name] \
        -buffer_name port_balance -net_name port_balance
      incr delayed
    } elseif {$time > $mean + $window} {
      set iterm [$block findITerm $name]
      set leaf [driver_of [$iterm getNet]]
      if {$leaf eq ""} continue
      # A register behind a bank clock gate is lifted by raising the gate's
      # own clock pin, once, which moves its whole group earlier
      set gate_raised 0
      if {[string match ICG* [[$leaf getMaster] getName]] && ![info exists raised_gate($leaf)]} {
        set raised_gate($leaf) 1
        set gate_raised 1
        set iterm [$leaf findITerm CLK]
        set leaf [driver_of [$iterm getNet]]
        if {$leaf eq ""} continue
      }
      if {![string match BUF* [[$leaf getMaster] getName]]} continue
      if {[feeds_frame_clock [[$leaf findITerm A] getNet]]} continue
      if {$gate_raised} {
        set upper [[$leaf findITerm A] getNet]
        $iterm disconnect
        $iterm connect $upper
        incr lifted
        continue
      }
      incr lifted [lift_if_earlier $iterm $mean]
    }
  }
}
puts "cts: $delayed early port registers delayed, $lifted late ones lifted a level, $kept kept"
estimate_parasitics -placement
set arrivals [port_arrivals $registers]
report_port_skew $arrivals after

# ================================================================
# Repair
# ================================================================

# The SRAM clock gate copies join the scan_en net far from its tree, and their
# SE pins reached 768 ps of slew. The enable tree is rebuilt for slew first.
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 10
puts "cts: [adopt_buffers] repair buffers joined the channel fences"
global_connect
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

set report [open $stage_dir/sram_clocks.rpt w]
set core_mean [mean_arrival clk_core]
puts $report [format "%-52s %9s %9s" "SRAM clock pin" "arrival" "off mean"]
foreach macro_pin $feeders {
  set arrival [rise_arrival $macro_pin]
  puts $report [format "%-52s %9.1f %9.1f" "[[$macro_pin getInst] getName]/clk" $arrival [expr {$arrival - $core_mean}]]
}
puts $report [format "%-52s %9.1f" "register mean, clk_core" $core_mean]
close $report

write_stage cts
