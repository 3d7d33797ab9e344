# ----------------------------------------------------------------
# pins.tcl  Port placement by interface
# ----------------------------------------------------------------

source $env(FLOW_DIR)/setup.tcl
read_stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_left   [expr {[$die xMin] / double($dbu)}]
set die_right  [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]

# Ports of one prefix, buses bit by bit in ascending order
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Spread ports evenly over a stretch of one edge, alternating two layers
proc spread {names edge from to} {
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [expr {$index % 2 ? "M7" : "M5"}]
    if {$edge eq "north"} {
      set location [list $along $::die_top]
    } else {
      set location [list $along $::die_bottom]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# ================================================================
# North edge
# ================================================================

# Interfaces from west to east, each with a share of the edge set by its
# port count, so that each sits over its own logic
set interfaces [list \
  [ports_of {put_tdata* put_tkeep* put_tlast put_tvalid put_tready}] \
  [ports_of {idx_tdata* idx_tuser* idx_tvalid idx_tready}] \
  [ports_of {page_tdata* page_tuser* page_tlast page_tvalid page_tready}] \
  [ports_of {vic_tdata* vic_tuser* vic_tlast vic_tvalid vic_tready}] \
  [ports_of {axi_aw* axi_w* axi_b* axi_ar* axi_r*}]]

set total 0
foreach names $interfaces {
  incr total [llength $names]
}
set corner 3.0
set edge_length [expr {$die_right - $die_left - 2 * $corner}]
set from [expr {$die_left + $corner}]
foreach names $interfaces {
  set to [expr {$from + $edge_length * [llength $names] / $total}]
  spread $names north $from $to
  set from $to
}

# ================================================================
# South edge
# ================================================================

# Scan chains at both ends of the edge, clocks and resets in the middle,
# with clk_fab towards the AXI4 logic in the east
set scan_pairs {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend scan_pairs "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set middle [list scan_en scan_mode core_rst_n clk_core fab_rst_n clk_fab]
set south [concat [lrange $scan_pairs 0 31] $middle [lrange $scan_pairs 32 end]]

# The south ports take the widest stretch of the edge that no macro stands
# on, since a scan output stitched far from a port covered by macros missed
# its budget over wire that no buffer can break.
set core [$block getCoreArea]
set covered {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] <= [$core yMin]} {
    lappend covered [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set open_from $die_left
set best {0 0}
foreach span [lsort -real -index 0 $covered] {
  lassign $span left right
  if {$left - $open_from > [lindex $best 1] - [lindex $best 0]} {
    set best [list $open_from $left]
  }
  set open_from [expr {max($open_from, $right)}]
}
if {$die_right - $open_from > [lindex $best 1] - [lindex $best 0]} {
  set best [list $open_from $die_right]
}
lassign $best open_left open_right
puts [format "pins: south ports on %.1f to %.1f um" $open_left $open_right]
if {$open_right - $open_left < 20.0} {
  error [format "the widest open stretch of the south edge is %.1f um" [expr {$open_right - $open_left}]]
}
spread $south south [expr {$open_left + $corner}] [expr {$open_right - $corner}]

write_stage pins
