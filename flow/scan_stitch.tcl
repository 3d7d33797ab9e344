# ----------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ----------------------------------------------------------------

set block [ord::get_db_block]
set chain_count 32

# ================================================================
# Clock domains
# ================================================================

# The clock port behind a net, through clock gates, buffers and inverters
proc clock_source {net} {
  if {[info exists ::source_of($net)]} {
    return $::source_of($net)
  }
  set found ""
  foreach bterm [$net getBTerms] {
    set found [$bterm getName]
  }
  if {$found eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set found [clock_source [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set input [lindex [lmap term [$inst getITerms] {
          expr {[$term isInputSignal] ? $term : [continue]}}] 0]
        set found [clock_source [$input getNet]]
      }
    }
  }
  set ::source_of($net) $found
  return $found
}

# ================================================================
# Chain units
# ================================================================

# A synchronizer's first stage travels with its second stage, which follows it
# in the chain, so that the first stage feeds nothing but the second.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}

set units {}
set paired {}
dict for {name inst} $flops {
  if {[regsub {stage1} $name {stage2} partner] && [dict exists $flops $partner]} {
    dict set units $name [list $inst [dict get $flops $partner]]
    dict set paired $partner 1
  }
}
dict for {name inst} $flops {
  if {![dict exists $units $name] && ![dict exists $paired $name]} {
    dict set units $name [list $inst]
  }
}

set domains {}
dict for {name members} $units {
  set clock [clock_source [[[lindex $members 0] findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "no clock port reaches scan flop $name"
  }
  foreach member $members {
    if {[clock_source [[$member findITerm CLK] getNet]] ne $clock} {
      error "synchronizer stages $name are clocked apart"
    }
  }
  dict lappend domains $clock $members
}

# ================================================================
# Chains
# ================================================================

# The constraints time scan chains 30 and 31 on clk_fab and the others on
# clk_core
set shares [dict create clk_core 30 clk_fab 2]
if {[lsort [dict keys $domains]] ne [lsort [dict keys $shares]]} {
  error "scan flops on clocks [dict keys $domains], chains planned for [dict keys $shares]"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Within a domain, units go into vertical strips of equal flop count from west
# to east. Each strip is walked in rows of 5 um, turning at every row, up its
# western half and down its eastern half, so that both ends of a chain lie at
# the south edge with the scan ports. A chain that ended at the north edge
# left a scan output net across the die, whose far-end slew the open timer
# reads near the kit's limit.
set dbu [$block getDbUnitsPerMicron]
set row_step [expr {5 * $dbu}]
set chains {}
foreach clock {clk_core clk_fab} {
  set members [dict get $domains $clock]
  set count [llength [concat {*}$members]]
  set share [dict get $shares $clock]
  set by_x [lsort -integer -index 0 [lmap unit $members {
    list [lindex [centre [lindex $unit 0]] 0] $unit}]]

  set strip {}
  set taken 0
  set index 1
  set last [expr {[llength $by_x] - 1}]
  foreach entry $by_x position [lsearch -all $by_x *] {
    lappend strip [lindex $entry 1]
    incr taken [llength [lindex $entry 1]]
    if {$taken >= round(double($index) * $count / $share) || $position == $last} {
      set half [expr {[llength $strip] / 2}]
      set up [lmap unit [lrange $strip 0 [expr {$half - 1}]] {
        lassign [centre [lindex $unit 0]] x y
        set band [expr {$y / $row_step}]
        list $band [expr {$band % 2 ? -$x : $x}] $unit
      }]
      set down [lmap unit [lrange $strip $half end] {
        lassign [centre [lindex $unit 0]] x y
        set band [expr {$y / $row_step}]
        list [expr {-$band}] [expr {$band % 2 ? $x : -$x}] $unit
      }]
      set walk {}
      foreach side [list $up $down] {
        set side [lsort -integer -index 1 $side]
        set side [lsort -integer -index 0 $side]
        lappend walk {*}[lmap entry $side {lindex $entry 2}]
      }
      lappend chains [list $clock [concat {*}$walk]]
      set strip {}
      incr index
    }
  }
}
if {[llength $chains] != $chain_count} {
  error "[llength $chains] chains made, $chain_count wanted"
}

# ================================================================
# Stitching
# ================================================================

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Scan outputs leave through the buffer that drives their port, whose input
# was tied low until now.
proc drive_output {port net} {
  set port_net [port_net $port]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set buffer [$iterm getInst]
    set input [lindex [lmap term [$buffer getITerms] {
      expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    $input disconnect
    $input connect $net
    return
  }
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${port}_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}

# Each scan output passes an AND with scan_mode, so that in functional mode
# it is held low instead of showing its chain's last flop, which need not be
# reset and would leave the port unknown after reset.
set scan_mode_net [port_net scan_mode]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]

proc gate_output {chain net last} {
  set gate [odb::dbInst_create $::block $::gate_master "scan_out_gate_$chain"]
  lassign [$last getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set gated [odb::dbNet_create $::block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $::scan_mode_net
  [$gate findITerm Y] connect $gated
  return $gated
}

set record [open $stage_dir/scan_chains.txt w]
puts $record "# chain clock length first last"
set chain 0
foreach entry $chains {
  lassign $entry clock members
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]__scan_out"]
      [$flop findITerm QN] connect $previous
    }
  }
  drive_output "scan_out\[$chain\]" [gate_output $chain $previous [lindex $members end]]
  puts $record [format "%d %s %d %s %s" $chain $clock [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr chain
}
close $record

remove_idle_ties

puts "scan: [llength $chains] chains, [join [lmap {clock share} $shares {expr {"$share on $clock"}}] {, }]"
