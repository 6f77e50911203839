# ============================================================================
# place.tcl -- dsb_top global and detailed placement
# ============================================================================

source $::env(FLOW_DIR)/dsb_top/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/tracks.tcl

open_stage pdn
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set_layer_adjustments
global_placement -timing_driven -routability_driven -density $::place_density
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin 0.0
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage place
report_stage place
