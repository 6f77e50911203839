# ============================================================================
# place.tcl -- dsb_bank placement, scan stitching and repair
# ============================================================================

source $::env(FLOW_DIR)/dsb_bank/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/tracks.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/chains.tcl

open_stage_scenes pdn
set_dont_use $::dont_use

# ----------------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------------
set_layer_adjustments
global_placement -timing_driven -routability_driven -density $::place_density

# ----------------------------------------------------------------------------
# Scan chains by location
# ----------------------------------------------------------------------------
stitch_scan_chains $::scan_chains $::scan_columns $::build_dir/scan_chains.txt
remove_idle_ties

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $::port_buffer

# Placed again, so the chains pull their flops together
global_placement -incremental -timing_driven -routability_driven -density $::place_density
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------
# scan_en is held by case analysis in two modes, so its port net needs
# -case_ports to get a buffer tree
repair_design -case_ports
repair_timing -setup -setup_margin 0.0
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage place
report_stage place
report_scenes place
report_net scan_en > $::report_dir/place.scan_en.rpt
