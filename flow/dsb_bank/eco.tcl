# ============================================================================
# eco.tcl -- dsb_bank placement ECO from a change file
# ============================================================================

source $::env(FLOW_DIR)/dsb_bank/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/eco.tcl

run_eco $::env(ECO_STAGE) $::env(ECO_FILE)

save_stage eco
report_stage eco
