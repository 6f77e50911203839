# ============================================================================
# route.tcl -- dsb_top global route, repair, antennas and fill
# ============================================================================

source $::env(FLOW_DIR)/dsb_top/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/tracks.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl
source $::env(FLOW_DIR)/dsb_top/antenna.tcl
source $::env(FLOW_DIR)/common/usage.tcl
source $::env(FLOW_DIR)/dsb_top/ports.tcl

set ::clock_tree_built 1
open_stage_scenes clock
set_dont_use $::dont_use

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The router writes its congestion report only where it finds congestion,
# so a report of an earlier run is removed first
file delete -force $::report_dir/groute.congestion.rpt
set_layer_adjustments
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::report_dir/groute.congestion.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Timing repair on global routes, then the banks' diodes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design -slew_margin $::electrical_margin -cap_margin $::electrical_margin
repair_timing -setup -setup_margin $::setup_margin
restore_port_buffers
repair_timing -hold -hold_margin $::hold_margin
protect_block_pins
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $::report_dir/groute.congestion.rpt
estimate_parasitics -global_routing
# Where it found none, the report is written empty, as the congestion map
# reads it
if {![file exists $::report_dir/groute.congestion.rpt]} {
  close [open $::report_dir/groute.congestion.rpt w]
}

# Usage of every gcell after global route, and of the spine's, between the
# banks' facing edges, on its own.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set south_top    [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    if {[$box yMin] <= [$core yMin] + [ord::microns_to_dbu 100.0]} {
      set south_top [expr {max($south_top, [$box yMax])}]
    } else {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
  }
}
set spine_over [report_gcell_usage spine [list [$core xMin] $south_top [$core xMax] $north_bottom] \
  $::report_dir/groute.spine_usage.rpt]
set die_over [report_gcell_usage die [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
  $::report_dir/groute.usage.rpt]
# An overflow is reported, and left to detailed routing; the flow check
# reads the report
puts "groute: $spine_over gcells over capacity in the spine, $die_over in the core"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
check_placement -verbose

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only: the kit's decap cells break M1.b
filler_placement $::fill_cells
global_connect
check_placement -verbose

save_stage groute
report_stage groute
report_scenes groute
