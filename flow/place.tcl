# ----------------------------------------------------------------
# place.tcl  Placement, scan stitching and timing repair
# ----------------------------------------------------------------

source $env(FLOW_DIR)/setup.tcl
read_stage
read_constraints
set_thread_count $env(THREADS)

# The layout leaves scan_en free, unlike the functional mode, so that the
# enable tree and the shift paths are timed and repaired as well.
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture, and shift runs at 5 ns. Its
# tree is bounded to that period here, so that repair builds a tree for it
# without racing it to 952 ps.
set_max_delay 5000 -from [get_ports scan_en]

# Signals stay on M2 to M7, since M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7

# ================================================================
# Global placement and stitching
# ================================================================

global_placement -timing_driven -routability_driven -density 0.60

source $env(FLOW_DIR)/scan_stitch.tcl

# ================================================================
# Repair and legalization
# ================================================================

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# ================================================================
# Reports
# ================================================================

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $stage_dir/setup_ends.rpt
report_worst_slack -max -digits 1 > $stage_dir/slack.rpt
report_tns -digits 1 >> $stage_dir/slack.rpt
report_design_area >> $stage_dir/slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

write_stage place
