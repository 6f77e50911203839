# ============================================================================
# place.tcl -- dsb_top placement, scan stitching and repair
# ============================================================================

source $::env(FLOW_DIR)/dsb_top/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/tracks.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/dsb_top/scan.tcl
source $::env(FLOW_DIR)/dsb_top/boundary.tcl

open_stage_scenes pdn
set_dont_use $::dont_use

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set_layer_adjustments
global_placement -timing_driven -routability_driven -density $::place_density

# ----------------------------------------------------------------------------
# Scan chains 16 to 19 through the top's own flops
# ----------------------------------------------------------------------------
stitch_top_chains $::scan_first $::scan_count $::scan_columns $::build_dir/scan_chains.txt
remove_idle_ties
# A repeater beside every switching partition pin, before any repair
add_boundary_repeaters
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own. repair_design also builds
# the scan_en tree, which fans out to every flop.
buffer_ports -inputs -outputs
repair_design -slew_margin $::electrical_margin -cap_margin $::electrical_margin
repair_timing -setup -setup_margin 0.0
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage place
report_stage place
report_scenes place
