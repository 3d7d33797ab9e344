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

# Each macro's own Liberty adds its clock pin's energy (pJ, from pF and V) at
# every edge, which the sign-off counts on top of the access power. It is
# taken here with the clock running in every cycle of clk_core.
read_constraints
set clock_ghz [expr {1000.0 / [get_property [get_clocks clk_core] period]}]
set clock_mw {}
foreach lib $env(MACRO_LIBS) {
  set text [read [set channel [open $lib]]]
  close $channel
  if {![regexp {library\s*\(\s*(\w+)\s*\)} $text -> name]
      || ![regexp {pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}} $text -> clock_pin]} {
    error "no clock pin read in $lib"
  }
  set energy 0.0
  foreach edge {rise_power fall_power} {
    set pattern [string map [list EDGE $edge] {EDGE\s*\(\w*\)\s*\{[^\}]*values\s*\(\s*"([^"]*)"}]
    if {![regexp $pattern $clock_pin -> values]} {
      error "no $edge on the clock pin in $lib"
    }
    set energy [expr {$energy + [tcl::mathfunc::max {*}[split [string map {{ } {}} $values] ,]]}]
  }
  dict set clock_mw $name [expr {$energy * $clock_ghz}]
}

set loaded 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set power [expr {([dict get $macro_mw $master] + [dict get $clock_mw $master]) * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set loaded [expr {$loaded + $power}]
  }
}
dict for {name power} $clock_mw {
  puts [format "ir: %s clock pin %.2f mW" $name $power]
}
puts [format "ir: %.1f mW of SRAM power on the grid" [expr {$loaded * 1e3}]]

# ================================================================
# Analysis
# ================================================================

# The technology file gives no resistance, and the solver's guess from the
# shapes read a third less drop than the kit's figures. Each layer takes the
# kit's wire resistance (kohm per um at the layer's least width, M8 and M9
# from the extraction rules) as ohms a square, and each cut its own.
set supply 0.70
set tech [ord::get_db_tech]
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set wire_kohm_um {
  M1 7.04175e-2  M2 4.62311e-2  M3 3.63251e-2  M4 2.03083e-2  M5 1.93005e-2
  M6 1.18619e-2  M7 1.25311e-2  M8 8.4e-3      M9 8.9e-3
}
set cut_kohm {
  V1 1.72e-2  V2 1.72e-2  V3 1.72e-2  V4 1.18e-2
  V5 1.18e-2  V6 8.20e-3  V7 8.20e-3  V8 6.30e-3
}
dict for {name kohm} $wire_kohm_um {
  set layer [$tech findLayer $name]
  $layer setResistance [expr {$kohm * 1000.0 * [$layer getWidth] / $dbu}]
}
dict for {name kohm} $cut_kohm {
  [$tech findLayer $name] setResistance [expr {$kohm * 1000.0}]
}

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
      puts $vsrc "$x,$y,2.0,$level"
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
