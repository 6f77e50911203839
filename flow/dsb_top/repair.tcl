# ============================================================================
# repair.tcl -- dsb_top post-route repair on extracted wires
# ============================================================================

source $::env(FLOW_DIR)/dsb_top/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/dsb_top/trunk.tcl

set ::clock_tree_built 1
open_stage_scenes detail
set_dont_use $::dont_use

extract_routed
report_scenes repair.before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/repair.limits.before.rpt
report_check_types -max_slew -max_capacitance -violators > $::report_dir/repair.electrical.before.rpt
set stream [open $::report_dir/repair.electrical.before.rpt]
set electrical_misses [regexp {VIOLATED} [read $stream]]
close $stream

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------
# Cells that the repair leaves as they were are locked around legalization,
# so only new and resized cells move.
remove_fillers
set places [cell_places]
global_route -start_incremental

# Electrical repair also buffers nets ahead of reset pins against noise,
# which once took the banks' reset 3.6 ns late at the slow corner, so it
# runs only where a slew or capacitance limit is broken
if {$electrical_misses} {
  repair_design -slew_margin $::electrical_margin -cap_margin $::electrical_margin
}
repair_timing -setup -setup_margin $::eco_setup_margin
repair_timing -hold -hold_margin $::eco_hold_margin

set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
      && [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
unroute_changed_nets $places
global_route -end_incremental -congestion_report_file $::report_dir/repair.congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route of the changed nets, then fill
# ----------------------------------------------------------------------------
detailed_route -output_drc $::report_dir/repair.drc.rpt -bottom_routing_layer $::bottom_layer \
  -top_routing_layer $::top_layer -verbose 1

# Trunk pieces at the rule's width. The router then clears the spacing
# they took from neighbours, and any piece it narrows again is widened.
for {set round 0} {$round < 3} {incr round} {
  if {[widen_trunk_tapers] == 0} {
    break
  }
  detailed_route -output_drc $::report_dir/repair.trunk.drc.rpt -bottom_routing_layer $::bottom_layer \
    -top_routing_layer $::top_layer -verbose 1
}
filler_placement $::fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $::report_dir/repair.antenna.rpt

save_stage repair

extract_routed
report_scenes repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/repair.limits.rpt
