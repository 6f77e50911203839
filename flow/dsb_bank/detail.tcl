# ============================================================================
# detail.tcl -- dsb_bank detailed route and repair on extracted wires
# ============================================================================

source $::env(FLOW_DIR)/dsb_bank/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/eco.tcl

set ::clock_tree_built 1
open_stage_scenes groute
set_dont_use $::dont_use

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set route_options [list -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer -verbose 1]
detailed_route -output_drc $::report_dir/detail.first.drc.rpt {*}$route_options

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
remove_fillers
set cells [cell_places]
global_route -start_incremental
extract_routed
report_scenes detail.routed
repair_timing -setup -setup_margin $::routed_setup_margin
repair_timing -hold -hold_margin $::routed_hold_margin
detailed_placement
unroute_changed_nets $cells
global_route -end_incremental
filler_placement $::fill_cells
global_connect
detailed_route -output_drc $::report_dir/detail.drc.rpt {*}$route_options
check_antennas -report_file $::report_dir/detail.antenna.rpt

save_stage detail
