# ============================================================================
# detail.tcl -- dsb_top detailed route
# ============================================================================

source $::env(FLOW_DIR)/dsb_top/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl

set ::clock_tree_built 1
open_stage_scenes groute

detailed_route -output_drc $::report_dir/detail.drc.rpt -bottom_routing_layer $::bottom_layer \
  -top_routing_layer $::top_layer -verbose 1
check_antennas -report_file $::report_dir/detail.antenna.rpt

save_stage detail
