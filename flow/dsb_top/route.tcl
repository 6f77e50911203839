# ============================================================================
# route.tcl -- dsb_top global route, repair, antennas and fill
# ============================================================================

source $::env(FLOW_DIR)/dsb_top/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/tracks.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl
source $::env(FLOW_DIR)/dsb_top/antenna.tcl

set ::clock_tree_built 1
open_stage_scenes clock
set_dont_use $::dont_use

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_layer_adjustments
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::report_dir/groute.congestion.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Timing repair on global routes, then the banks' diodes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design -slew_margin $::electrical_margin -cap_margin $::electrical_margin
repair_timing -setup -setup_margin $::setup_margin
repair_timing -hold -hold_margin $::hold_margin
protect_block_pins
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $::report_dir/groute.congestion.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
check_placement -verbose

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only: the kit's decap cells break M1.b
filler_placement $::fill_cells
global_connect
check_placement -verbose

save_stage groute
report_stage groute
report_scenes groute
