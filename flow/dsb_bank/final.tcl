# ============================================================================
# final.tcl -- dsb_bank final database, netlist and timing
# ============================================================================

source $::env(FLOW_DIR)/dsb_bank/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl

set ::clock_tree_built 1
open_stage_scenes detail

# ----------------------------------------------------------------------------
# Final database and netlist
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells $::fill_cells $::build_dir/final.v

# ----------------------------------------------------------------------------
# Checks and extracted timing
# ----------------------------------------------------------------------------
check_placement -verbose
check_antennas -report_file $::report_dir/final.antenna.rpt
extract_routed
report_stage final
report_scenes final
