# ----------------------------------------------------------------
# view_timing.tcl  Port timing of the block, flat or modelled
# ----------------------------------------------------------------

set side $env(VIEW_SIDE)

# ================================================================
# Design and constraints
# ================================================================

foreach lib [concat $env(VIEW_CELL_LIBS) $env(VIEW_MACRO_LIBS)] {
  read_liberty $lib
}
if {$side eq "model"} {
  read_liberty $env(VIEW_MODEL_LIB)
}
read_verilog $env(VIEW_NETLIST)
link_design $env(VIEW_TOP)

# The budgets of the SDC are taken against the built tree, as they were
# when the model was written
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
if {$side eq "flat"} {
  read_spef $env(VIEW_SPEF)
}

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [get_full_name [get_property $clock sources]]
}

set channel [open $env(VIEW_FIGURES) w]

# ================================================================
# Ports with any constrained path
# ================================================================

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  puts $channel "slack $name [get_property $port slack_max] [get_property $port slack_min]"
}

# ================================================================
# Sampled ports
# ================================================================

# Each figure is taken as the model is made: the data delay from the port
# against the latency of the capturing clock and the check, the worst over
# every endpoint, with neither the port budget nor the uncertainty
set handle [open $env(VIEW_PORTS)]
set sample [split [string trim [read $handle]] \n]
close $handle

foreach name $sample {
  set port [get_ports $name]
  set direction [get_property $port direction]

  if {$direction eq "input"} {
    foreach rf {rise fall} {
      foreach {delay kind roles} {max setup {setup recovery} min hold {hold removal}} {
        set worst {}
        set ends [find_timing_paths -${rf}_from $port -path_delay $delay \
          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach end $ends {
          set role [$end check_role]
          if {$role ni $roles} {
            error "view_timing: $name $rf reaches a $role end"
          }
          set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          set latency [$end target_clk_delay]
          if {$delay eq "max"} {
            set value [expr {$data - $latency + [$end margin]}]
          } else {
            set value [expr {$latency - $data + [$end margin]}]
          }
          set clock [get_name [$end target_clk]]
          if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
            dict set worst $clock $value
          }
        }
        dict for {clock value} $worst {
          puts $channel "figure $name $clock $kind $rf [ps $value]"
        }
      }
    }
  } elseif {$direction eq "output"} {
    # Every launch is on a rising edge at time zero, so the arrival at the
    # port is the clock-to-output delay. Paths come in order of slack, and a
    # few are read in case pessimism removal reorders them.
    foreach clock [all_clocks] {
      foreach rf {rise fall} {
        foreach {delay kind pick} {max late max min early min} {
          set arrivals {}
          set ends [find_timing_paths -rise_from $clock -${rf}_to $port -path_delay $delay \
            -group_path_count 10 -endpoint_path_count 10]
          foreach end $ends {
            if {![$end is_output_delay]} {
              error "view_timing: $name $rf ends in a [$end check_role] check"
            }
            lappend arrivals [$end data_arrival_time]
          }
          if {[llength $arrivals]} {
            puts $channel "figure $name [get_name $clock] $kind $rf [ps [tcl::mathfunc::$pick {*}$arrivals]]"
          }
        }
      }
    }
  } else {
    error "view_timing: $name is $direction"
  }
}

puts $channel "end [llength $sample]"
close $channel
