# ----------------------------------------------------------------
# picture.tcl  Layout picture from the latest DEF
# ----------------------------------------------------------------

# Read in OpenROAD itself, since the layout tool draws no pictures. The
# display controls work only inside the GUI's own event loop, so the drawing
# runs there.
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(DEF)

set ::picture [file normalize $env(PICTURE)]
gui::show {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::clear_highlights -1
  set group 0
  foreach unit {g_head u_relocator u_frame_pool u_page_egress u_segment_table u_victim_heap u_axi_master} {
    if {[llength [get_cells -quiet "$unit*"]]} {
      select -type Inst -name "$unit*" -highlight $group
    }
    incr group
  }
  save_image -resolution 0.5 $::picture
  gui::hide
} false
