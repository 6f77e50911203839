# ============================================================================
# views.tcl -- abstract and timing view of a partition
# ============================================================================
# Run once for each corner: with several corners loaded the fast view takes
# the slow clock-to-output and hides hold misses at the top.

source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl

set corner   $::env(CORNER)
set view_dir $::env(VIEW_DIR)
set stage    $::env(STAGE)

# A routed stage is extracted, with port budgets and clocks behind its tree
if {$stage in {final detail}} {
  set ::clock_tree_built 1
  open_stage $stage $corner
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
} else {
  open_stage $stage $corner
  estimate_parasitics -placement
}

write_timing_model -library_name $::design\_$corner -cell_name $::design $view_dir/$::design\_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::design.lef
}
