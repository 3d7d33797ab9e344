# ----------------------------------------------------------------
# setup.tcl  Libraries and settings shared by the layout stages
# ----------------------------------------------------------------

# ================================================================
# Libraries
# ================================================================

# Slow corner only: setup is repaired here, hold after the clock tree
foreach lib [concat $env(SLOW_CELL_LIBS) $env(MACRO_LIBS)] {
  read_liberty $lib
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
