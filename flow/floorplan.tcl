# ----------------------------------------------------------------
# floorplan.tcl  Die, rows, macro bands, halos and taps
# ----------------------------------------------------------------

source $env(FLOW_DIR)/setup.tcl

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $env(STAGE_IN)
link_design $env(TOP)
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ================================================================
# Die size
# ================================================================

# Sized from the synthesized cell area and the macros at 63% utilization
set utilization 0.63
set aspect      1.7
set row_height  0.27
set site_width  0.054
set margin      2.16

set cell_area   0.0
set macro_area  0.0
set frame_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$master getName] eq "fakeram7_256x256"} {
    set frame_width [expr {[$master getWidth] / double($dbu)}]
    incr frame_count
  }
}
if {$frame_count == 0 || $frame_count % 2} {
  error "$frame_count frame macros, an even number wanted"
}

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_area / $core_width}]

# The frames stand in two rows of mirrored pairs in the south-west, the
# lower row on the south edge and the rest over its western pairs, each pair
# facing a 13 um channel, with a gap of four M4 tracks between adjacent macros
# because abutting macros broke the spacing rule of their own edge
# obstructions on M1 to M4. The segment table stands in the south-east as two
# facing pairs of upright 2048x39 macros on 14 um channels, with the heap
# macros above it. The stretch of the south edge between the lower frame row
# and the table stays open for the clock, reset and scan ports. The two frame
# rows, the heads' band and the interface band set the least height.
set frame_pitch    [expr {ceil($frame_width / 0.048 - 1e-6) * 0.048}]
set macro_gap      0.192
set frame_channel  13.008
set frame_pairs    [expr {$frame_count / 2}]
set lower_pairs    [expr {($frame_pairs + 2) / 2}]
set lower_row      [expr {$lower_pairs * (2 * $frame_pitch + $frame_channel + $macro_gap) - $macro_gap}]
set table_gap      2.016
set table_channel  14.064
set table_block    [expr {2 * $table_gap + 4 * 20.352 + 2 * $table_channel}]
set south_opening  24.00
set frame_rows     [expr {2 * 84.0 + $macro_gap}]
set head_band      24.00
set interface_band 30.00
if {$core_width < $lower_row + $south_opening + $table_block} {
  error [format "core of %.2f um is narrower than the south row needs (%.2f um)" \
    $core_width [expr {$lower_row + $south_opening + $table_block}]]
}
if {$core_height < $frame_rows + $head_band + $interface_band} {
  error [format "core of %.2f um is lower than the frame rows and bands need (%.2f um)" \
    $core_height [expr {$frame_rows + $head_band + $interface_band}]]
}

set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, %d frame macros, core %.2f x %.2f um" \
  $cell_area $macro_area $frame_count $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_left   $margin
set core_bottom $margin
set core_right  [expr {$margin + $core_width}]
set core_top    [expr {$margin + $core_height}]

# ================================================================
# Macro orientation
# ================================================================

# The side that a macro's signal pins face in R0, from their centroid
proc pin_side {master} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    foreach mpin [$mterm getMPins] {
      set box [$mpin getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  set dx [expr {$sum_x / $count - [$master getWidth] / 2.0}]
  set dy [expr {$sum_y / $count - [$master getHeight] / 2.0}]
  if {abs($dx) > abs($dy)} {
    return [expr {$dx < 0 ? "west" : "east"}]
  }
  return [expr {$dy < 0 ? "south" : "north"}]
}

# Where each orientation moves a side of the R0 view
set turned {
  R0   {west west   east east   south south north north}
  MY   {west east   east west   south south north north}
  MX   {west west   east east   south north north south}
  R180 {west east   east west   south north north south}
  R90  {west south  east north  south east  north west}
  R270 {west north  east south  south west  north east}
}

# An orientation that puts the pins on the side wanted, upright or turned
proc orient_toward {master side rotated} {
  set from [pin_side $master]
  set choices [expr {$rotated ? {R90 R270} : {R0 MY MX R180}}]
  foreach orient $choices {
    if {[dict get $::turned $orient $from] eq $side} {
      return $orient
    }
  }
  error "no orientation of [$master getName] puts its pins $side"
}

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {
    string compare -nocase [$a getName] [$b getName]}}} $found]
}

# Macro corners sit on the 48 nm grid of the M4 and M5 tracks
proc snap_up {value} {
  expr {ceil($value / 0.048 - 1e-6) * 0.048}
}

proc snap_down {value} {
  expr {floor($value / 0.048 + 1e-6) * 0.048}
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# A turned SRAM's M4 pins are 24 nm squares that land off the M5 tracks once
# the macro is turned, and the router then finds no access to them. The macro
# moves east and north by under 48 nm until its pins sit on the M5 and M4
# tracks (offset 12 nm, pitch 48 nm).
proc place_on_tracks {inst x y orient} {
  place_at $inst $x $y $orient
  set box [[lindex [lmap iterm [$inst getITerms] {
    expr {[[$iterm getMTerm] getSigType] eq "SIGNAL" ? $iterm : [continue]}}] 0] getBBox]
  set pitch  [expr {round(0.048 * $::dbu)}]
  set offset [expr {round(0.012 * $::dbu)}]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set shift_x [expr {(($offset - $centre_x) % $pitch + $pitch) % $pitch}]
  set shift_y [expr {(($offset - $centre_y) % $pitch + $pitch) % $pitch}]
  $inst setPlacementStatus PLACED
  place_at $inst [expr {$x + double($shift_x) / $::dbu}] [expr {$y + double($shift_y) / $::dbu}] $orient
}

# Width and height, rounded up to the grid
proc macro_size {inst} {
  set master [$inst getMaster]
  set width  [snap_up [expr {[$master getWidth]  / double($::dbu)}]]
  set height [snap_up [expr {[$master getHeight] / double($::dbu)}]]
  return [list $width $height]
}

# ================================================================
# Segment table
# ================================================================

# Each channel is kept as {name box macros open} for its fence and its
# mouth, open being 0 for a channel that ends under another row of macros
set channels {}

# Two facing pairs of upright macros in the south-east corner, with their
# pins on the channels. Turned, their M4 pins lie across the macros' own M4
# supply bars, and the router left 825 faults there.
set segments [macros_of fakeram7_2048x39]
set east_facing [orient_toward [[lindex $segments 0] getMaster] east 0]
set west_facing [orient_toward [[lindex $segments 0] getMaster] west 0]
lassign [macro_size [lindex $segments 0]] segment_width segment_height
set table_left [snap_down [expr {$core_right - $table_block - 0.048}]]
set x [expr {$table_left + $table_gap}]
foreach {west east} $segments table {0 1} {
  place_at $west $x $core_bottom $east_facing
  set x [expr {$x + $segment_width + $table_channel}]
  place_at $east $x $core_bottom $west_facing
  lappend channels table_$table [list [expr {$x - $table_channel}] $core_bottom $x \
    [expr {$core_bottom + $segment_height}]] [list $west $east] 1
  set x [snap_up [expr {$x + $segment_width + $table_gap}]]
}
if {$x - $table_gap > $core_right + 1e-6} {
  error [format "segment table ends at %.2f um, east of the core (%.2f um)" [expr {$x - $table_gap}] $core_right]
}
set table_top [expr {$core_bottom + $segment_height}]

# ================================================================
# Frame rows
# ================================================================

# Mirrored pairs from the south-west corner, each pair facing its own 13 um
# channel, the upper row's channels over those of the lower row's western
# pairs, so that each covered channel opens into the one above it. The
# channel width is fixed, since channels spread over the row grew to 53 um
# and drew foreign logic in. A single upper pair leaves the band over the
# eastern pairs open from their channel mouths to the page pins.
set frames [macros_of fakeram7_256x256]
lassign [macro_size [lindex $frames 0]] frame_width frame_height
set west_orient [orient_toward [[lindex $frames 0] getMaster] east 0]
set east_orient [orient_toward [[lindex $frames 0] getMaster] west 0]
set pair_pitch  [expr {2 * $frame_width + $frame_channel + $macro_gap}]
set upper_row   [snap_up [expr {$core_bottom + $frame_height + $macro_gap}]]
for {set pair 0} {$pair < $frame_pairs} {incr pair} {
  set lower  [expr {$pair < $lower_pairs}]
  set column [expr {$lower ? $pair : $pair - $lower_pairs}]
  set y [expr {$lower ? $core_bottom : $upper_row}]
  set x [expr {$core_left + $column * $pair_pitch}]
  place_at [lindex $frames [expr {2 * $pair}]] $x $y $west_orient
  set x [expr {$x + $frame_width + $frame_channel}]
  place_at [lindex $frames [expr {2 * $pair + 1}]] $x $y $east_orient
  set covered [expr {$lower && $pair < $frame_pairs - $lower_pairs}]
  lappend channels frame_$pair [list [expr {$x - $frame_channel}] $y $x [expr {$y + $frame_height}]] \
    [lrange $frames [expr {2 * $pair}] [expr {2 * $pair + 1}]] [expr {!$covered}]
}
set frame_right [expr {$core_left + $lower_pairs * $pair_pitch - $macro_gap}]

# ================================================================
# Bitmap banks and heap macros
# ================================================================

# Two rows of two mirrored pairs of upright banks under the interface band,
# toward the AXI4 pins and ending over the west edge of the table, each pair facing an 8 um
# channel, the upper channels over the lower. Turned banks left 2,384 router
# faults on M4, where their pins meet the macros' own supply bars. On the
# south edge they closed it to logic, and the scan outputs, stitched at the
# north, missed their budget by 130 ps over the macros.
set bitmap_channel 8.016
set banks [macros_of fakeram_256x64]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set west_orient [orient_toward [[lindex $banks 0] getMaster] east 0]
set east_orient [orient_toward [[lindex $banks 0] getMaster] west 0]
set bitmap_pairs  [expr {[llength $banks] / 2}]
set bitmap_pitch  [expr {2 * $bank_width + $bitmap_channel + $macro_gap}]
set bitmap_left   [snap_down [expr {$table_left - $bitmap_pairs / 2 * $bitmap_pitch + $macro_gap}]]
set bitmap_upper  [snap_down [expr {$core_top - $interface_band - $bank_height}]]
set bitmap_lower  [snap_down [expr {$bitmap_upper - $macro_gap - $bank_height}]]
if {$bitmap_lower < $upper_row + 20.0} {
  error [format "bitmap banks start at %.2f um, too near the lower frame row (%.2f um)" $bitmap_lower $upper_row]
}
for {set pair 0} {$pair < $bitmap_pairs} {incr pair} {
  set lower [expr {$pair < $bitmap_pairs / 2}]
  set y [expr {$lower ? $bitmap_lower : $bitmap_upper}]
  set x [expr {$bitmap_left + ($pair % ($bitmap_pairs / 2)) * $bitmap_pitch}]
  place_at [lindex $banks [expr {2 * $pair}]] $x $y $west_orient
  set x [expr {$x + $bank_width + $bitmap_channel}]
  place_at [lindex $banks [expr {2 * $pair + 1}]] $x $y $east_orient
  lappend channels bitmap_$pair [list [expr {$x - $bitmap_channel}] $y $x [expr {$y + $bank_height}]] \
    [lrange $banks [expr {2 * $pair}] [expr {2 * $pair + 1}]] [expr {!$lower}]
}

# Heap levels 6 and 7 in one row above the table, pins facing west, each
# macro 6 um clear of the pins of the one east of it. Their clock pins draw
# about 2.8 mW a macro whenever the heap runs, the densest load of the block,
# so the row is centred between the two bump columns over the table and no
# cells stand in the gaps, whose short rails the grid feeds poorly. In two
# columns at the east edge they dropped 3.8% on VDD at full load.
set heap_macros [concat [macros_of fakeram_32x46] [macros_of fakeram7_64x28]]
set heap_gap   6.0
set heap_width [expr {-$heap_gap}]
set heap_height 0.0
foreach inst $heap_macros {
  lassign [macro_size $inst] width height
  set heap_width  [expr {$heap_width + $width + $heap_gap}]
  set heap_height [expr {max($heap_height, $height)}]
}
set bump_pitch 50.0
set bump_columns [expr {int($die_width / $bump_pitch)}]
set bump_first [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set table_middle [expr {($table_left + $core_right) / 2}]
set heap_middle $table_middle
set best 1e9
for {set column 0} {$column < $bump_columns - 1} {incr column} {
  set middle [expr {$bump_first + ($column + 0.5) * $bump_pitch}]
  if {abs($middle - $table_middle) < $best} {
    set best [expr {abs($middle - $table_middle)}]
    set heap_middle $middle
  }
}
set heap_x [expr {max($table_left, min($core_right - $heap_width, $heap_middle - $heap_width / 2))}]
set heap_x [snap_down $heap_x]
set heap_y [snap_up [expr {$table_top + 2.0}]]
if {$heap_y + $heap_height > $core_top - $interface_band} {
  error [format "heap macros reach %.2f um, into the interface band" [expr {$heap_y + $heap_height}]]
}
set heap_gaps {}
foreach inst $heap_macros {
  lassign [macro_size $inst] width height
  place_at $inst $heap_x $heap_y [orient_toward [$inst getMaster] west 0]
  set heap_x [snap_up [expr {$heap_x + $width}]]
  lappend heap_gaps [list $heap_x [expr {$heap_x + $heap_gap}]]
  set heap_x [snap_down [expr {$heap_x + $heap_gap}]]
}
set heap_gaps [lrange $heap_gaps 0 end-1]
puts [format "floorplan: heap row of %.2f um centred at %.2f um" $heap_width $heap_middle]

# ================================================================
# Taps
# ================================================================

# Rows are cut clear of each channel mouth, 6.48 um deep and 8 um wider than
# the channel either side, so that the wires leaving a channel have room to
# turn before they meet the logic. Every channel opens to the north, those
# of a lower row into the channel above them.
proc cut_rows {x1 y1 x2 y2} {
  set cut 0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set spans {}
    if {[$box xMin] < $x1} {
      lappend spans [$box xMin] $x1
    }
    if {[$box xMax] > $x2} {
      lappend spans [expr {$step * int(ceil(double($x2) / $step))}] [$box xMax]
    }
    odb::dbRow_destroy $row
    foreach {left right} $spans {
      set count [expr {($right - $left) / $step}]
      if {$count > 0} {
        odb::dbRow_create $::block "${name}_$left" $site $left $y $orient HORIZONTAL $count $step
      }
    }
    incr cut
  }
  return $cut
}

set mouth_depth 6.48
set mouth_side  8.0
set rows_cut 0
foreach {name channel macros open} $channels {
  lassign [lmap value $channel {expr {round($value * $dbu)}}] x1 y1 x2 y2
  set depth [expr {round($mouth_depth * $dbu)}]
  set side  [expr {round($mouth_side * $dbu)}]
  if {$open && [regexp {^(frame|table)_} $name]} {
    incr rows_cut [cut_rows [expr {$x1 - $side}] $y2 [expr {$x2 + $side}] [expr {$y2 + $depth}]]
  }
}
foreach gap $heap_gaps {
  lassign $gap x1 x2
  incr rows_cut [cut_rows [expr {round($x1 * $dbu)}] [expr {round($heap_y * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round(($heap_y + $heap_height) * $dbu)}]]
}
set halo 1.0
puts "floorplan: $rows_cut rows cut at the channel mouths and heap gaps"

# Taps every 25 um, with rows cut 1 um clear of each macro
tapcell -distance 25 -tapcell_master $env(TAP_CELL) -endcap_master $env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# Every row position of the core keeps at least one row
set row_positions {}
foreach row [$block getRows] {
  dict set row_positions [[$row getBBox] yMin] 1
}
set row_count [expr {round($core_height / $row_height)}]
if {[dict size $row_positions] != $row_count} {
  error "[dict size $row_positions] of $row_count row positions hold a row"
}

# ================================================================
# Channels
# ================================================================

# The placer does not see these soft blockages. They mark the channels for the
# resizer, and placement turns each into a fence once the cells have places.
foreach {name box macros open} $channels {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
}
puts "floorplan: [expr {[llength $channels] / 4}] channels"

write_stage floorplan
