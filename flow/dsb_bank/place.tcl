# ============================================================================
# place.tcl -- dsb_bank placement, scan stitching and repair
# ============================================================================

source $::env(FLOW_DIR)/dsb_bank/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/tracks.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/chains.tcl
source $::env(FLOW_DIR)/common/spares.tcl

open_stage_scenes pdn
set_dont_use $::dont_use

# ----------------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------------
set_layer_adjustments
global_placement -timing_driven -routability_driven -density $::place_density

# ----------------------------------------------------------------------------
# Scan chains by location
# ----------------------------------------------------------------------------
stitch_scan_chains $::scan_chains $::scan_columns $::build_dir/scan_chains.txt
remove_idle_ties

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $::port_buffer

# Placed again, so the chains pull their flops together
global_placement -incremental -timing_driven -routability_driven -density $::place_density
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------
# scan_en is held by case analysis in two modes, so its port net needs
# -case_ports to get a buffer tree
repair_design -case_ports
repair_timing -setup -setup_margin 0.0
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Spare cells on free sites of the legal placement
# ----------------------------------------------------------------------------
# The macro column with its pin channels is kept out; the port band above
# it is not. The lane clusters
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
estimate_parasitics -placement

save_stage place
report_stage place
report_scenes place
report_net scan_en > $::report_dir/place.scan_en.rpt
