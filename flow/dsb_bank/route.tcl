# ============================================================================
# route.tcl -- dsb_bank global route and congestion
# ============================================================================

source $::env(FLOW_DIR)/dsb_bank/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/tracks.tcl

open_stage place

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The pin channels drain east through their mouths, about 230 nets each,
# so overflow is allowed here and reported rather than stopping the run
set_layer_adjustments
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $::report_dir/groute.congestion.rpt
estimate_parasitics -global_routing

save_stage groute
report_stage groute
