# ----------------------------------------------------------------
# synth.tcl  Synthesis of otaru at the slow corner
# ----------------------------------------------------------------

# ================================================================
# Libraries
# ================================================================

set_thread_count $env(THREADS)

# Standard cells first, since the first library sets the units
foreach lib [concat $env(SLOW_CELL_LIBS) $env(MACRO_LIBS)] {
  read_liberty $lib
}
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}

# No scan twin for DFFHQx4, falling-edge flops are not wanted, and the scan
# flops are swapped in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICGx*DC*}

# ================================================================
# Design
# ================================================================

read_rtl -top $env(TOP) -parameter NUM_HEADS=$env(NUM_HEADS) {*}$env(RTL_FILES)

# Logic is optimized across the units, but every cell keeps its unit's path in
# its name, for counts and path reports by unit.
set_keep_hierarchy -all -across

# Keep every register of the RTL, constant and equal ones too, so that the
# sign-off comparison with the RTL can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n fab_rst_n}

# Bank gates on register enables, as the RTL asks for
set_clock_gating -cells $env(CLOCK_GATE_CELL) -min_bits 8

read_sdc -read_dir $env(SIGNOFF_DIR) $env(FUNC_SDC)

# Synthesis alone sees a larger uncertainty, because it spends whatever slack
# its own estimate shows on area (slower adders, unbuffered fan-out) and
# placement then finds the paths short. The committed SDC keeps 30 ps.
set_clock_uncertainty -setup [expr {30 + $env(SYNTH_MARGIN)}] [all_clocks]

# ================================================================
# Build and reports
# ================================================================

synthesize -effort medium -stages $env(SYNTH_DIR)/stages
write_netlist -flat -paths $env(SYNTH_DIR)/$env(TOP).v

report_results                    > $env(SYNTH_DIR)/results.rpt
report_estimate -path_count 4     > $env(SYNTH_DIR)/estimate.rpt
report_cell_usage                 > $env(SYNTH_DIR)/cells.rpt
report_checks -path_count 20      > $env(SYNTH_DIR)/paths.rpt
report_self_check                 > $env(SYNTH_DIR)/self_check.rpt
write_register_record $env(SYNTH_DIR)/registers.tsv

# Cells by unit
set counts {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![regexp {^([^./]+)[./]} $name -> unit]} {
    set unit "(top)"
  }
  dict incr counts $unit
}
set report [open $env(SYNTH_DIR)/units.rpt w]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $report [format "%-24s %7d" $unit $count]
}
puts $report [format "%-24s %7d" total [llength [get_cells *]]]
close $report
