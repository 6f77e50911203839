# ============================================================================
# clock.tcl -- dsb_bank clock tree and repair
# ============================================================================

source $::env(FLOW_DIR)/dsb_bank/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl

open_stage place
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too, hence the cluster size
clock_tree_synthesis -root_buf $::clock_root_buffer -buf_list $::clock_buffers \
  -sink_clustering_size $::clock_cluster_size -apply_ndr half -max_skew $::clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold into the SRAMs needs a margin of 0.1 ns, which the tree alone misses
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage clock
report_stage clock
report_clock_skew > $::report_dir/clock.skew.rpt
report_worst_slack -min > $::report_dir/clock.hold.rpt
