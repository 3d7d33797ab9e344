# ----------------------------------------------------------------
# power_grid.tcl  Rails, straps and the bump mesh
# ----------------------------------------------------------------

source $env(FLOW_DIR)/setup.tcl
read_stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ================================================================
# Bump array
# ================================================================

# 50 um bumps centred on the die, VDD and VSS alternating in both directions
set bump_pitch 50.0
set bump_pad   16.0
set columns [expr {int($die_width / $bump_pitch)}]
set rows    [expr {int($die_height / $bump_pitch)}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# The mesh repeats every 10 um, VDD and VSS straps 2.5 um either side of each
# bump's centre, so every 16 um pad covers two straps of each net on M8 and
# on M9.
set mesh_pitch  10.0
set mesh_width  2.0
set mesh_offset 2.5
set mesh_space  [expr {2 * $mesh_offset - $mesh_width}]

# The generator lays VSS first in each repeat and takes the offset to the
# strap's centre, so the VSS straps start 2.5 um past the first bump, which
# is VDD, and the VDD straps 2.5 um short of it.
proc mesh_start {first origin} {
  set start [expr {$first + $::mesh_offset - $origin}]
  return [expr {fmod(fmod($start, $::mesh_pitch) + $::mesh_pitch, $::mesh_pitch)}]
}

# ================================================================
# Core grid
# ================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# M7 repeats every 5.4 um, twice the stock pitch, and M8 and M9 take their
# widest straps, because the frame rows draw most of the SRAM current and lie
# in the corner farthest from the bumps. In the IR check of the first two-row
# floorplan they cut the worst drop from 2.03% to 1.53%.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_space -pitch $mesh_pitch \
  -offset [mesh_start $first_y $core_bottom]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_space -pitch $mesh_pitch \
  -offset [mesh_start $first_x $core_left]

# Via arrays above M6 are spread out, because the default pitch breaks the
# V6 spacing rule and the wire checks on M8 and M9.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ================================================================
# Macro grids
# ================================================================

# The SRAM supply pins are M4 bars along the macro's width. Upright macros
# meet the M5 straps, turned ones the M6 straps.
define_pdn_grid -name macro_upright -voltage_domains CORE -macro \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macro_upright -layers {M4 M5}

define_pdn_grid -name macro_turned -voltage_domains CORE -macro \
  -orient {R90 R270 MXR90 MYR90} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macro_turned -layers {M4 M6}

# The heap macros draw as much as a frame macro on a fiftieth of its area.
# On the core grid each took its current through one M5 strap and two V5
# stacks, which alone dropped 10 mV, so they get M5 and M6 straps of their
# own at a fifth of the core pitch.
define_pdn_grid -name macro_heap -voltage_domains CORE -macro \
  -cells {fakeram_32x46 fakeram7_64x28} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macro_heap -layer M5 -width 0.12  -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_stripe -grid macro_heap -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.300
add_pdn_connect -grid macro_heap -layers {M4 M5}
add_pdn_connect -grid macro_heap -layers {M5 M6}
add_pdn_connect -grid macro_heap -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# ================================================================
# Feed points
# ================================================================

# Four points over each pad on its own net's M9 strap, for the IR checks
set sources [open $stage_dir/bumps.csv w]
puts $sources "net,layer,x,y"
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set strap_x [expr {$net eq "VDD" ? $x - $mesh_offset : $x + $mesh_offset}]
    foreach along {-6 -2 2 6} {
      puts $sources [format "%s,M9,%.3f,%.3f" $net $strap_x [expr {$y + $along}]]
    }
  }
}
close $sources

write_stage power_grid
