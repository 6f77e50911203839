# ============================================================================
# route.tcl -- dsb_bank global route, repair, antennas and fill
# ============================================================================

source $::env(FLOW_DIR)/dsb_bank/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/tracks.tcl
source $::env(FLOW_DIR)/common/spares.tcl

set ::clock_tree_built 1
open_stage_scenes clock
set_dont_use $::dont_use

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_layer_adjustments
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::report_dir/groute.congestion.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Timing repair on global routes
# ----------------------------------------------------------------------------
# Sign-off wants a buffer at every port, and the setup repair here once
# removed the buffer of a chip data input, so it removes no buffer
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::route_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $::hold_margin
detailed_placement

# ----------------------------------------------------------------------------
# Spare cells on free sites, after the last incremental placement
# ----------------------------------------------------------------------------
# Made here, once the tree and the global-route repairs have placed every
# other cell, so that the tree and the partition's views are those of a
# layout without them; the incremental global route below routes their tie
# nets. The macro column with its pin channels is kept out; the port band
# above it is not. The lane clusters
# sit at the centres of each lane's output registers, grouped by k-means;
# the spread clusters on a grid over the logic, farthest from them first.
if {$::spares} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set column_edge   [$core xMin]
  set column_bottom [$core yMax]
  set column_top    [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      set column_edge   [expr {max($column_edge, [$box xMax])}]
      set column_bottom [expr {min($column_bottom, [$box yMin])}]
      set column_top    [expr {max($column_top, [$box yMax])}]
    }
  }
  set halo [ord::microns_to_dbu $::macro_halo]
  set column_edge [expr {$column_edge + $halo}]
  set keepouts [list [list [$core xMin] [expr {$column_bottom - $halo}] $column_edge [expr {$column_top + $halo}]]]

  set clusters {}
  set lane_centres {}
  foreach lane $::spare_lanes {
    lassign $lane lane_name pattern
    set points {}
    foreach inst [$block getInsts] {
      if {[regexp $pattern [$inst getName]]} {
        set box [$inst getBBox]
        lappend points [list [spare_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                             [spare_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
    }
    if {[llength $points] < $::spare_lane_clusters} {
      error "spares: [llength $points] output registers of $lane_name"
    }
    set index 0
    foreach centre [spare_group_centres $points $::spare_lane_clusters] {
      set flops [expr {$index < $::spare_lane_flops ? 1 : 0}]
      lappend clusters [list ${lane_name}_$index lane {*}$centre $flops]
      lappend lane_centres $centre
      incr index
    }
  }
  set clearance [ord::microns_to_dbu $::spare_edge_clearance]
  set spread_box [lmap dbu [list [expr {$column_edge + $clearance}] [expr {[$core yMin] + $clearance}] \
                                 [expr {[$core xMax] - $clearance}] [expr {[$core yMax] - $clearance}]] {spare_microns $dbu}]
  set index 0
  foreach centre [spare_spread_centres $spread_box 4 4 $::spare_spread_clusters $lane_centres] {
    lappend clusters [list spread_$index spread {*}$centre 0]
    incr index
  }
  insert_spares $clusters $keepouts
  check_placement -verbose
}

global_route -end_incremental -congestion_report_file $::report_dir/groute.congestion.rpt
estimate_parasitics -global_routing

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
