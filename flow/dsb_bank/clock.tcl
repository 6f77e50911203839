# ============================================================================
# clock.tcl -- dsb_bank clock tree, SRAM advance and repair
# ============================================================================

source $::env(FLOW_DIR)/dsb_bank/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/clock.tcl

open_stage_scenes place
set_dont_use $::dont_use

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too, hence the cluster size
clock_tree_synthesis -root_buf $::clock_root_buffer -buf_list $::clock_buffers \
  -sink_clustering_size $::clock_cluster_size -apply_ndr half -max_skew $::clock_max_skew

# Port budgets follow the tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock advance
# ----------------------------------------------------------------------------
set_macro_clock_advance $::sram_clock_advance $::sram_advance_tolerance $::clock_cluster_size
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The BIST nets each reach every macro, so their hold is mended at the
# driver once rather than at each macro pin
repair_shared_hold $::hold_margin $::hold_delay_cell $::shared_hold_min_loads
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage clock
report_stage clock
report_scenes clock
report_clock_tree clock
