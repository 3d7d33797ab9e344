# ----------------------------------------------------------------
# ir_early.tcl  Static IR drop of the floorplan grid
# ----------------------------------------------------------------

source $env(FLOW_DIR)/setup.tcl
read_stage

# ================================================================
# Loads
# ================================================================

# SRAM power at one access per cycle, from the limits file. Standard cells are
# added once they are placed, so this early run sees the macros alone.
set limits [open $env(LIMITS_FILE)]
set section ""
set macro_mw {}
while {[gets $limits line] >= 0} {
  if {[regexp {^\s*\[(.*)\]} $line -> section]} continue
  if {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.]+)} $line -> name value]} {
    dict set macro_mw $name $value
  }
  if {$section eq "limits" && [regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> value]} {
    set limit_pct $value
  }
}
close $limits

set loaded 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set power [expr {[dict get $macro_mw $master] * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set loaded [expr {$loaded + $power}]
  }
}
puts [format "ir: %.1f mW of SRAM power on the grid" [expr {$loaded * 1e3}]]

# ================================================================
# Analysis
# ================================================================

# Typical supply, as for the sign-off drop, and M8 and M9 take the extraction
# rules' resistance because the technology file gives them none.
set supply 0.70
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set worst_pct 0.0
foreach net {VDD VSS} {
  set level [expr {$net eq "VDD" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $level

  set sources [open $env(BUMP_FILE)]
  set vsrc [open $stage_dir/$net.vsrc w]
  gets $sources
  while {[gets $sources line] >= 0} {
    lassign [split $line ,] bump_net layer x y
    if {$bump_net eq $net} {
      puts $vsrc "$x,$y,1.6,$level"
    }
  }
  close $sources
  close $vsrc

  set report $stage_dir/ir_$net.rpt
  tee -file $report [list analyze_power_grid -net $net -vsrc $stage_dir/$net.vsrc \
    -voltage_file $stage_dir/ir_$net.csv]
  set text [read [set channel [open $report]]]
  close $channel
  if {![regexp {Worstcase IR drop:\s*([-0-9.e]+)} $text -> drop]} {
    error "no worst-case drop in $report"
  }
  set drop_pct [expr {100.0 * $drop / $supply}]
  puts [format "ir: %s drops %.2f%% of %.2f V" $net $drop_pct $supply]
  set worst_pct [expr {max($worst_pct, $drop_pct)}]
}

if {$worst_pct > $limit_pct} {
  puts [format "ir: FAIL, %.2f%% over the limit of %.1f%%" $worst_pct $limit_pct]
  exit 1
}
puts [format "ir: PASS, %.2f%% within the limit of %.1f%%" $worst_pct $limit_pct]
