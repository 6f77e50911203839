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
# Sign-off reads the slow corner with 1.12 times the nominal capacitance,
# and found two pins over the 2.507 ns slew limit that placement's repair
# had kept under it (run B8: 2.548 ns behind an sg13g2_a22oi_1 that drives
# a wire of 291 um). Those limits are judged on that reading first, by
# upsizing each offending net's driver, which changes no net.
remove_fillers
set cells [cell_places]
global_route -start_incremental
extract_routed slow
upsize_electrical detail $::electrical_rounds
report_scenes detail.routed
repair_timing -setup -setup_margin $::routed_setup_margin
repair_timing -hold -hold_margin $::routed_hold_margin
detailed_placement
unroute_changed_nets $cells
global_route -end_incremental
filler_placement $::fill_cells
global_connect
detailed_route -output_drc $::report_dir/detail.drc.rpt {*}$route_options

# Nets that the timing repair made or moved are judged again once routed;
# a driver that breaks a limit there is upsized and its nets routed again
extract_routed slow
set report $::report_dir/detail.electrical.routed.rpt
report_check_types -max_slew -max_capacitance -violators > $report
set stream [open $report]
set text [read $stream]
close $stream
if {[regexp {VIOLATED} $text]} {
  remove_fillers
  set cells [cell_places]
  global_route -start_incremental
  upsize_electrical detail.routed $::electrical_rounds
  detailed_placement
  unroute_changed_nets $cells
  global_route -end_incremental
  filler_placement $::fill_cells
  global_connect
  detailed_route -output_drc $::report_dir/detail.drc.rpt {*}$route_options
} else {
  puts "electrical: no slew or capacitance limit broken on the routed reading"
}
check_antennas -report_file $::report_dir/detail.antenna.rpt

save_stage detail
