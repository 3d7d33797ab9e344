# ----------------------------------------------------------------
# scan_swap.tcl  Scan flop swap and test enables
# ----------------------------------------------------------------

source $env(FLOW_DIR)/setup.tcl
read_stage

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# ================================================================
# Flop swap
# ================================================================

# Each rising-edge flop takes the scan flop of the same drive and threshold.
# The reset synchronizers are left as they are: their flops have an
# asynchronous clear, which no scan flop of the library has.
set swapped 0
set added_area 0.0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[123])_(ASAP7_75t_\w+)$} $master_name -> drive flavour]} continue

  set twin [$db findMaster SDFH${drive}_$flavour]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}__scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable

  set added_area [expr {$added_area + [$twin getArea] - [[$inst getMaster] getArea]}]
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

set dbu [$block getDbUnitsPerMicron]
puts [format "scan: %d flops swapped, %.0f um2 added" $swapped [expr {$added_area / ($dbu * $dbu)}]]

# ================================================================
# Clock gate test enables
# ================================================================

# Gates that synthesis put on register enables have their test enable tied
# low. They go on scan_en too, so that every scan flop is clocked in shift.
proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_enable} continue
  if {$net eq "NULL" || ![string match TIELO* [driver_master $net]]} {
    error "clock gate [$inst getName] has its test enable on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
  }
  $enable disconnect
  $enable connect $scan_enable
  incr rewired
}
puts "scan: $rewired clock gate test enables moved to scan_en"

remove_idle_ties

write_stage scan
