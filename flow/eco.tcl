# ----------------------------------------------------------------
# eco.tcl  Last timing, slew and marker repair on the routed layout
# ----------------------------------------------------------------

set ::clock_tree_built 1

source $env(FLOW_DIR)/setup.tcl
source $env(ECO_REPAIR)
read_stage
read_constraints
set_thread_count $env(THREADS)

unset_case_analysis [get_ports scan_en]
set_max_delay 5000 -from [get_ports scan_en]
set_routing_layers -signal M1-M7 -clock M4-M7

set block [ord::get_db_block]
set extraction [list -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules {*}$env(EXTRACT_OPTIONS)]

proc report_state {label} {
  set violators [sta::max_slew_violation_count]
  puts [format "eco: %s, worst setup %.1f ps, worst hold %.1f ps, %d slew violations" \
    $label [sta::worst_slack -max] [sta::worst_slack -min] $violators]
}

# ================================================================
# V0 crossings
# ================================================================

# The router's M1 beside a pin can reach a cell's V0 from two opposite edges
# with wire or patches of one net, which the kit's deck rejects as
# V0.M1.AUX.3 and the router does not know. The search reads a DEF of the
# layout and gives each crossed cell with its master and the crossing nets.
proc crossed_in {def listing} {
  set summary [exec $::env(V0_PYTHON) $::env(FLOW_DIR)/v0_risks.py $def \
    --out $listing --lef $::env(TECH_LEF) 2>@1]
  puts $summary
  set crossed [dict create]
  set channel [open $listing]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line] name master x y axis net
    set nets {}
    if {[dict exists $crossed $name]} {
      set nets [lindex [dict get $crossed $name] 1]
    }
    dict set crossed $name [list $master [lsort -unique [concat $nets [list $net]]]]
  }
  close $channel
  return $crossed
}

proc find_crossed {name} {
  set def $::stage_dir/$name.def
  write_def $def
  set crossed [crossed_in $def $::stage_dir/$name.txt]
  file delete $def
  return $crossed
}

proc is_spacer {master_name} {
  expr {[[[ord::get_db] findMaster $master_name] getType] eq "CORE_SPACER"}
}

# ================================================================
# Remedies
# ================================================================

# A crossed cell takes the next remedy of its own in this order, one a round,
# and one that finds no room passes to the next. Every remedy drops the wires
# of the cell's nets and of the crossing nets, so that routing takes them
# again with other pin access.
set remedies {mirror move_one move_two swap reroute}
set tried [dict create]
set first_left [dict create]
set dropped [dict create]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# Cells by row bottom, as {left right inst}, for the room test of moves
proc index_cells {} {
  set ::cell_spans [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend ::cell_spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

proc respan {inst} {
  lassign [bounds $inst] left bottom right
  dict for {row spans} $::cell_spans {
    set kept [lsearch -all -inline -not -exact -index 2 $spans $inst]
    if {[llength $kept] != [llength $spans]} {
      dict set ::cell_spans $row $kept
    }
  }
  dict lappend ::cell_spans $bottom [list $left $right $inst]
}

# Room for a cell at a new left and right edge in its own row: inside a row,
# inside its fence or out of every exclusive fence, and clear of other cells
proc room_for {inst left right} {
  lassign [bounds $inst] - bottom - top

  set in_row 0
  if {![dict exists $::row_spans $bottom]} { return 0 }
  foreach span [dict get $::row_spans $bottom] {
    if {$left >= [lindex $span 0] && $right <= [lindex $span 1]} {
      set in_row 1
    }
  }
  if {!$in_row} { return 0 }

  set group [$inst getGroup]
  set own_region [expr {$group eq "NULL" ? "NULL" : [$group getRegion]}]
  set in_fence [expr {$own_region eq "NULL"}]
  foreach region [$::block getRegions] {
    foreach fence [$region getBoundaries] {
      set within [expr {$left >= [$fence xMin] && $right <= [$fence xMax]
                        && $bottom >= [$fence yMin] && $top <= [$fence yMax]}]
      set overlap [expr {$left < [$fence xMax] && $right > [$fence xMin]
                         && $bottom < [$fence yMax] && $top > [$fence yMin]}]
      if {$region eq $own_region && $within} {
        set in_fence 1
      } elseif {$region ne $own_region && $overlap && [$region getRegionType] eq "EXCLUSIVE"} {
        return 0
      }
    }
  }
  if {!$in_fence} { return 0 }

  foreach span [dict get $::cell_spans $bottom] {
    lassign $span other_left other_right other
    if {$other ne $inst && $other_left < $right && $other_right > $left} {
      return 0
    }
  }
  return 1
}

proc bounds {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The database turns a cell about its origin, so the cell is put back with
# its box at the given lower left corner
proc place_box {inst left bottom} {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $left - [$box xMin]}] [expr {$y + $bottom - [$box yMin]}]
}

proc mirror_cell {inst} {
  lassign [bounds $inst] left bottom
  $inst setPlacementStatus PLACED
  $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
  place_box $inst $left $bottom
  $inst setPlacementStatus FIRM
  return 1
}

# Moves count from where the cell stood when first mended
proc move_cell {inst sites} {
  lassign [bounds $inst] left bottom right
  set name [$inst getName]
  if {![dict exists $::first_left $name]} {
    dict set ::first_left $name $left
  }
  set first [dict get $::first_left $name]
  foreach offset [list [expr {$sites * $::site_width}] [expr {-$sites * $::site_width}]] {
    set start [expr {$first + $offset}]
    if {![room_for $inst $start [expr {$start + $right - $left}]]} continue
    $inst setPlacementStatus PLACED
    place_box $inst $start $bottom
    $inst setPlacementStatus FIRM
    respan $inst
    return 1
  }
  return 0
}

# An equal cell of the same threshold voltage and another layout, nearest in
# width first, kept on its left or its right edge where there is room. Clock
# cells and cells held by dont_touch keep their master.
proc swap_cell {inst} {
  if {[$inst isDoNotTouch]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  set master [$inst getMaster]
  set name [$master getName]
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$cell eq "" || ![regexp {_[^_]+$} $name threshold]} { return 0 }

  set candidates {}
  foreach other [sta::find_equiv_cells $cell] {
    set other_name [get_name $other]
    if {$other_name eq $name || ![string match *$threshold $other_name] || [get_property $other dont_use]} continue
    set other_master [[ord::get_db] findMaster $other_name]
    if {$other_master eq "NULL"} continue
    lappend candidates [list [expr {abs([$other_master getWidth] - [$master getWidth])}] $other_master]
  }

  lassign [bounds $inst] left bottom right
  foreach candidate [lsort -integer -index 0 $candidates] {
    set other [lindex $candidate 1]
    set width [$other getWidth]
    foreach start [list $left [expr {$right - $width}]] {
      if {![room_for $inst $start [expr {$start + $width}]]} continue
      $inst setPlacementStatus PLACED
      $inst swapMaster $other
      place_box $inst $start $bottom
      $inst setPlacementStatus FIRM
      respan $inst
      return 1
    }
  }
  return 0
}

proc drop_wires {inst net_names} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  foreach name $net_names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name to reroute"
    }
    lappend nets $net
  }
  foreach net [lsort -unique $nets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set ::dropped [$net getName] 1
  }
}

# A plain route of the dropped nets alone left opens at the pins of mended
# cells, where the wires already in place took every track. So after the
# first round the signal nets of the cells within 1 um of the mended one, in
# its row and the rows beside it, lose their wires as well. Nets of more than
# 30 pins keep theirs.
proc drop_around {inst reach} {
  lassign [bounds $inst] left bottom right top
  set height [expr {$top - $bottom}]
  foreach row [list [expr {$bottom - $height}] $bottom [expr {$bottom + $height}]] {
    if {![dict exists $::cell_spans $row]} continue
    foreach span [dict get $::cell_spans $row] {
      lassign $span other_left other_right other
      if {$other_right < $left - $reach || $other_left > $right + $reach} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 30} continue
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict set ::dropped [$net getName] 1
      }
    }
  }
}

# Each crossed cell that is still placed gets its next remedy. The counts go
# by remedy, with "none" for a cell that has no remedy left.
proc mend_crossed {crossed {reach 0}} {
  set counts [dict create]
  dict for {name found} $crossed {
    lassign $found master nets
    if {[is_spacer $master]} continue
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no instance $name to mend"
    }
    set step [expr {[dict exists $::tried $name] ? [dict get $::tried $name] : 0}]
    set done none
    while {$done eq "none" && $step < [llength $::remedies]} {
      set remedy [lindex $::remedies $step]
      incr step
      switch $remedy {
        mirror   { set applied [mirror_cell $inst] }
        move_one { set applied [move_cell $inst 1] }
        move_two { set applied [move_cell $inst 2] }
        swap     { set applied [swap_cell $inst] }
        reroute  { set applied 1 }
      }
      if {$applied} {
        set done $remedy
      }
    }
    dict set ::tried $name $step
    if {$done ne "none"} {
      drop_wires $inst $nets
      if {$reach > 0} {
        drop_around $inst $reach
      }
    }
    dict incr counts $done
  }
  return $counts
}

proc spacers_in {crossed} {
  set count 0
  dict for {name found} $crossed {
    incr count [is_spacer [lindex $found 0]]
  }
  return $count
}

proc report_round {round crossed counts left} {
  set labels {mirror mirrored move_one {moved one site} move_two {moved two sites}
              swap swapped reroute rerouted none {without a remedy}}
  set mended 0
  set parts {}
  dict for {remedy label} $labels {
    if {[dict exists $counts $remedy]} {
      lappend parts "[dict get $counts $remedy] $label"
      if {$remedy ne "none"} {
        incr mended [dict get $counts $remedy]
      }
    }
  }
  set spacers [spacers_in $crossed]
  puts [format "eco: V0 round %d, %d cells crossed%s, %d mended%s, %d crossed after routing" \
    $round [dict size $crossed] [expr {$spacers ? " ($spacers fillers, which come out)" : ""}] \
    $mended [expr {[llength $parts] ? " ([join $parts {, }])" : ""}] [dict size $left]]
}

# ================================================================
# Entry
# ================================================================

# The layout is searched as routed, before the first extraction
set crossed [find_crossed eco_v0_entry]

extract_parasitics {*}$extraction
report_state before
report_checks -path_delay min -group_path_count 20 -format end > $stage_dir/eco_hold_before.rpt
report_check_types -max_slew -max_capacitance -violators > $stage_dir/eco_electrical_before.rpt

# ================================================================
# Repair and mending rounds
# ================================================================

# Rounds of mending until no cell is crossed. The first round of a pass that
# begins with the routed repair mends the cells found on entry before it, and
# the repair's routing takes their nets. Each other round mends what is still
# crossed and routes the dropped nets incrementally.
proc mend_rounds {label crossed repair extraction} {
  set rounds $::env(ECO_V0_ROUNDS)
  set reach [$::block getDbUnitsPerMicron]
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$round == 1 && $repair} {
      set counts [mend_crossed $crossed]
      repair_routed $extraction
      index_cells
    } elseif {![dict size $crossed]} {
      break
    } else {
      global_route -start_incremental
      set counts [mend_crossed $crossed $reach]
      global_route -end_incremental
      detailed_route -output_drc $::stage_dir/eco_v0_route.rpt -verbose 0
      mend_markers
    }
    set left [find_crossed eco_v0_${label}_round$round]
    report_round $round $crossed $counts $left
    set crossed $left
    if {![dict size $crossed]} break
  }
  if {[dict size $crossed]} {
    puts "eco: V0 still crossed after $rounds rounds: [join [dict keys $crossed] {, }]"
    error "eco: [dict size $crossed] cells crossed after the last round"
  }
}

# The fillers leave no room for repair cells or moves, so they come out for
# the passes
remove_fillers
mend_rounds pass1 $crossed 1 $extraction

# ================================================================
# Slew by the open timer
# ================================================================

# The kit's cells allow 320 ps of slew at an input. This tool's timer reads
# the far end of a long resistive net well below what sign-off's timer reads
# there (177 against 322 ps on a 220 um net of the scan outputs), so its
# repair leaves such nets. The open timer reads them on a SPEF of this
# stage, extracted with coupling as sign-off extracts, and each input pin
# over the aim, 2% under the limit, gets a buffer halfway between its driver
# and itself. The mending rounds then take the new wires.
set slew_limit 320
set slew_aim   313

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}

proc audit_slew {label aim} {
  set base $::stage_dir/slew_$label
  write_verilog -remove_cells $::physical $base.v
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $base.spef
  set status [catch {
    exec env AUDIT_NETLIST=$base.v AUDIT_SPEF=$base.spef AUDIT_OUT=$base.txt AUDIT_AIM=$aim \
      sta -no_splash -threads $::env(THREADS) -exit $::env(FLOW_DIR)/slew_audit.tcl >& $base.log
  } message]
  file delete $base.v $base.spef
  if {$status} {
    error "eco: the slew audit stopped ($message), see $base.log"
  }
  set channel [open $base.txt]
  set over {}
  set ended 0
  foreach line [split [string trim [read $channel]] \n] {
    if {[regexp {^over (\S+) (\S+)$} $line -> pin slew]} {
      dict set over $pin $slew
    } elseif {[regexp {^end ([0-9]+)$} $line -> count]} {
      set ended [expr {$count == [dict size $over]}]
    } else {
      error "eco: unparsed line in $base.txt: $line"
    }
  }
  close $channel
  if {!$ended} {
    error "eco: $base.txt ends early"
  }
  extract_parasitics {*}$::extraction
  return $over
}

set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# The nearest place with room for a new cell: in each row, the gaps between
# its cells, and in each gap the site nearest the target; rows are taken
# outwards from the target until a row lies further off than the best place
proc place_near {inst x y} {
  set height [[$inst getMaster] getHeight]
  set width  [[$inst getMaster] getWidth]
  set rows [lsort -integer -index 0 [lmap bottom [dict keys $::row_orient] {
    list [expr {abs($bottom + $height / 2 - $y)}] $bottom }]]
  set best {}
  foreach entry $rows {
    lassign $entry row_distance bottom
    if {[llength $best] && $row_distance >= [lindex $best 0]} break
    if {![dict exists $::row_spans $bottom]} continue
    set taken [lsort -integer -index 0 [expr {[dict exists $::cell_spans $bottom]
      ? [lmap span [dict get $::cell_spans $bottom] { lrange $span 0 1 }] : {}}]]
    foreach row_span [dict get $::row_spans $bottom] {
      lassign $row_span row_left row_right
      set gaps {}
      set edge $row_left
      foreach span $taken {
        lassign $span left right
        if {$right <= $edge || $left >= $row_right} continue
        if {$left > $edge} { lappend gaps [list $edge $left] }
        set edge [expr {max($edge, $right)}]
      }
      if {$edge < $row_right} { lappend gaps [list $edge $row_right] }
      foreach gap $gaps {
        lassign $gap gap_left gap_right
        # Sites count from the row's left end
        set first [expr {$row_left + ($gap_left - $row_left + $::site_width - 1) / $::site_width * $::site_width}]
        set last  [expr {$row_left + ($gap_right - $width - $row_left) / $::site_width * $::site_width}]
        if {$last < $first} continue
        set want [expr {$row_left + ($x - $width / 2 - $row_left) / $::site_width * $::site_width}]
        set left [expr {min(max($want, $first), $last)}]
        set distance [expr {abs($left + $width / 2 - $x) + $row_distance}]
        if {[llength $best] && $distance >= [lindex $best 0]} continue
        $inst setOrient [dict get $::row_orient $bottom]
        place_box $inst $left $bottom
        if {[room_for $inst $left [expr {$left + $width}]]} {
          set best [list $distance $left $bottom]
        }
      }
    }
  }
  if {![llength $best]} {
    error "eco: no room for [$inst getName] near $x $y"
  }
  lassign $best distance left bottom
  $inst setOrient [dict get $::row_orient $bottom]
  place_box $inst $left $bottom
  $inst setPlacementStatus FIRM
  respan $inst
  return $distance
}

proc buffer_far_loads {over} {
  set count 0
  dict for {name slew} $over {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      set pin [get_pins -quiet $name]
    }
    if {$pin eq ""} {
      error "eco: no pin $name"
    }
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      # The tree's own nets are not buffered here; the limit test below
      # still counts them
      puts "eco: slew $name at $slew ps is on a clock net and is left"
      continue
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      error "eco: no driver on the net of $name"
    }
    set from [[sta::sta_to_db_pin $driver] getAvgXY]
    set to   [[sta::sta_to_db_pin $pin] getAvgXY]
    set odb_net [sta::sta_to_db_net $net]
    if {[$odb_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$odb_net getWire]
    }
    dict set ::dropped [$odb_net getName] 1
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pin -buffer_name slew_audit]
    if {[catch {get_full_name $buffer} buffer_name]} {
      set buffer_name [$buffer getName]
    }
    set inst [$::block findInst $buffer_name]
    lassign [lrange $from 1 2] x0 y0
    lassign [lrange $to 1 2] x1 y1
    set moved [place_near $inst [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set ::dropped [[$iterm getNet] getName] 1
      }
    }
    # The wires in place can take every track at the pins of the new buffer
    # and of the load, as at a mended cell, so the signal nets within 1 um
    # of both are routed again with the buffer's own nets
    set reach [$::block getDbUnitsPerMicron]
    drop_around $inst $reach
    drop_around [[sta::sta_to_db_pin $pin] getInst] $reach
    puts [format "eco: slew %s at %s ps, buffer %s %.1f um from halfway" $name $slew [$inst getName] \
      [expr {double($moved) / [$::block getDbUnitsPerMicron]}]]
    incr count
  }
  return $count
}

set passes 3
for {set pass 1} {1} {incr pass} {
  set over [audit_slew pass$pass $slew_aim]
  puts "eco: slew pass $pass, [dict size $over] pins over $slew_aim ps by the open timer"
  if {![dict size $over] || $pass > $passes} break
  index_cells
  global_route -start_incremental
  buffer_far_loads $over
  global_route -end_incremental
  detailed_route -output_drc $stage_dir/eco_slew_route.rpt -verbose 0
  mend_markers
  mend_rounds slew$pass [find_crossed eco_v0_slew${pass}_entry] 0 $extraction
}
set broken [audit_slew limit $slew_limit]
if {[dict size $broken]} {
  error "eco: [dict size $broken] pins over the kit's $slew_limit ps by the open timer after $passes passes"
}

# Every net whose wires were dropped must be routed again, unless repair
# removed it or left it with one pin
set open {}
foreach name [dict keys $dropped] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend open $name
  }
}
puts "eco: V0 [dict size $dropped] nets rerouted, [llength $open] left without wire"
if {[llength $open]} {
  error "eco: no wire on [join $open {, }]"
}

# ================================================================
# Fillers
# ================================================================

# Only plain fillers go back, because the decaps' M1 shapes would now meet
# routed wires. A filler whose rail cuts the routing crosses is replaced by
# the narrowest plain filler of its threshold voltage, which has no V0.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER" && [string match FILLER* [$master getName]]} {
      lappend fillers $master
    }
  }
}
filler_placement [lmap master $fillers {$master getName}]

set crossed [find_crossed eco_v0_fill]
set refilled 0
dict for {name found} $crossed {
  lassign $found master_name
  if {![is_spacer $master_name]} {
    error "eco: $name crossed once the fillers are in"
  }
  set inst [$block findInst $name]
  set master [$inst getMaster]
  regexp {_[^_]+$} $master_name threshold
  set narrow ""
  foreach filler $fillers {
    if {[string match *$threshold [$filler getName]]
        && ($narrow eq "" || [$filler getWidth] < [$narrow getWidth])} {
      set narrow $filler
    }
  }
  if {$narrow eq "" || [$master getWidth] % [$narrow getWidth]} {
    error "eco: no narrow filler in place of $name"
  }
  lassign [bounds $inst] left bottom right
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  for {set start $left} {$start < $right} {incr start [$narrow getWidth]} {
    set filler [odb::dbInst_create $block $narrow ${name}_$start]
    $filler setOrient $orient
    place_box $filler $start $bottom
    $filler setPlacementStatus PLACED
  }
  incr refilled
}
puts "eco: V0 $refilled crossed fillers split into narrow ones"

global_connect
check_placement -verbose

# The written DEF itself is searched last. A layout that fails is not kept,
# so that make does not take it for a finished stage.
write_stage eco
set crossed [crossed_in $stage_dir/eco.def $stage_dir/eco_v0.txt]
if {[dict size $crossed]} {
  file delete $stage_dir/eco.odb
  error "eco: [dict size $crossed] cells crossed in eco.def: [join [dict keys $crossed] {, }]"
}
puts "eco: V0 no cell crossed in eco.def"

# ================================================================
# Reports
# ================================================================

drt::check_drc -output_file $stage_dir/eco_drc.rpt
set channel [open $stage_dir/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco: $markers DRC markers"

extract_parasitics {*}$extraction
report_state after
puts "eco: after, [dict size [audit_slew final $slew_aim]] pins over $slew_aim ps by the open timer"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/eco_setup_paths.rpt
report_checks -path_delay min -group_path_count 50 -format end > $stage_dir/eco_hold_ends.rpt
report_check_types -max_slew -max_capacitance -violators > $stage_dir/eco_electrical.rpt
report_worst_slack -max -digits 1 > $stage_dir/eco_slack.rpt
report_tns -digits 1 >> $stage_dir/eco_slack.rpt
report_worst_slack -min -digits 1 >> $stage_dir/eco_slack.rpt
report_design_area >> $stage_dir/eco_slack.rpt
