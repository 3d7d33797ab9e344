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

proc write_stage {name} {
  write_db  $::stage_dir/$name.odb
  write_def $::stage_dir/$name.def
}

proc read_constraints {} {
  read_sdc $::env(FUNC_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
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
