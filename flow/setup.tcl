# ----------------------------------------------------------------
# setup.tcl  Libraries and settings shared by the layout stages
# ----------------------------------------------------------------

# ================================================================
# Libraries
# ================================================================

# Slow corner only until the clock tree, then the fast corner too for hold.
# The macros have one view, which serves both.
if {[info exists env(FAST_CELL_LIBS)]} {
  define_corners slow fast
  foreach lib [concat $env(SLOW_CELL_LIBS) $env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $env(FAST_CELL_LIBS) $env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $env(SLOW_CELL_LIBS) $env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# ================================================================
# Stage helpers
# ================================================================

set stage_dir $env(STAGE_DIR)
file mkdir $stage_dir

proc read_stage {} {
  read_db $::env(STAGE_IN)
}

# The supply rules of the power grid stage stay in the database, and every
# stage joins the supply pins of its new cells to them before writing
proc write_stage {name} {
  if {[[ord::get_db_block] findNet VDD] ne "NULL"} {
    global_connect
  }
  write_db  $::stage_dir/$name.odb
  write_def $::stage_dir/$name.def
}

proc read_constraints {} {
  read_sdc $::env(FUNC_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

# Cells that clock one macro each: buffers and gate copies that the clock
# tree stage adds, and the banks' own gates
proc is_sram_feeder {inst} {
  set name [$inst getName]
  expr {[string match sram_clock_* $name] || [string match *_clone* $name]
        || [string match *.u_bank_gate.u_icg $name]}
}

# Tie cells whose net has no reader left after rewiring
proc remove_idle_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
      break
    }
  }
}

# Buffers and inverters from repair join a fence when their input and every
# load lie in it, so that the legalizer does not push them out of the channel
proc adopt_buffers {} {
  set adopted 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set groups {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            dict set groups [[$other getInst] getGroup] 1
          }
        }
        if {[llength [$net getBTerms]]} {
          dict set groups NULL 1
        }
      }
      set groups [dict keys $groups]
      if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
        [lindex $groups 0] addInst $inst
        incr adopted
        set changed 1
      }
    }
  }
  return $adopted
}

# ================================================================
# Clock helpers
# ================================================================

proc mean_arrival {clock} {
  set sinks [::clock_arrival::sinks $clock]
  set pins [dict get $sinks [lindex [dict keys $sinks] 0]]
  expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}
}

# Rising arrival at a pin at the slow corner, midway between early and late
proc rise_arrival {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [$iterm getInst] [[$iterm getMTerm] getName]"
  }
  expr {($early + $late) / 2}
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Nets of the ungated tree below a root net, with the driver of each
proc tree_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend found $net [$iterm getInst]
        break
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_sram_feeder $inst]} continue
      if {[string match BUF* [[$inst getMaster] getName]] && [set output [output_of $inst]] ne ""} {
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

# The router keeps a clock net on the clock layers only while it drives no
# register or clock gate. A net that does is routed as a leaf on the signal
# layers, where a long feed can drop to M2 and M3.
proc drives_only_buffers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# A frame macro's feeder buffer, whose long feed needs the clock layers
proc feeds_frame_clock {net} {
  foreach iterm [$net getITerms] {
    if {[string match sram_clock_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# The tree net at the top of a buffer chain
proc tree_root {net} {
  while {[set driver [driver_of $net]] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# The feeder input goes to the tree net whose predicted arrival is nearest the
# target. The first pass predicts from the driver's arrival, its distance and a
# fixed feeder delay, and the second corrects each macro by its own miss. A
# feeder buffer takes a net that drives only buffers where there is one.
proc choose_feed {root feeder delay target} {
  set trunk_only [string match BUF* [[$feeder getMaster] getName]]
  set best [nearest_feed $root $feeder $delay $target $trunk_only]
  if {$best eq ""} {
    set best [nearest_feed $root $feeder $delay $target 0]
  }
  return $best
}

proc nearest_feed {root feeder delay target trunk_only} {
  lassign [$feeder getLocation] x y
  set best ""
  set best_error inf
  foreach {net driver} [tree_nets $root] {
    if {$trunk_only && ![drives_only_buffers $net]} continue
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($::dbu)}]
    set start [rise_arrival [output_of $driver]]
    set predicted [expr {$start + $delay + 0.4 * $distance}]
    set error [expr {abs($predicted - $target) + 0.05 * $distance}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

