# ============================================================================
# place.tcl -- dsb_top placement, scan stitching and repair
# ============================================================================

source $::env(FLOW_DIR)/dsb_top/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/tracks.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/dsb_top/scan.tcl
source $::env(FLOW_DIR)/dsb_top/boundary.tcl
source $::env(FLOW_DIR)/common/spares.tcl

open_stage_scenes pdn
set_dont_use $::dont_use

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set_layer_adjustments
global_placement -timing_driven -routability_driven -density $::place_density

# ----------------------------------------------------------------------------
# Scan chains 16 to 19 through the top's own flops
# ----------------------------------------------------------------------------
stitch_top_chains $::scan_first $::scan_count $::scan_columns $::build_dir/scan_chains.txt
remove_idle_ties
# A repeater beside every switching partition pin, before any repair
add_boundary_repeaters

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own. repair_design also builds
# the scan_en tree, which fans out to every flop.
buffer_ports -inputs -outputs
repair_design -slew_margin $::electrical_margin -cap_margin $::electrical_margin
repair_timing -setup -setup_margin 0.0
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Spare cells on free sites of the legal placement
# ----------------------------------------------------------------------------
# The spine lies between the south banks' north edges and the north banks'
# south edges; the trunk's band along its centre line is kept out, and the
# west channel's fence too (spares.tcl keeps out every region).
if {$::spares} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set south_top    [$core yMin]
  set north_bottom [$core yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] <= [$core yMin] + [ord::microns_to_dbu 100.0]} {
      set south_top [expr {max($south_top, [$box yMax])}]
    } else {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
  }
  set centre_y [expr {($south_top + $north_bottom) / 2}]
  set band [ord::microns_to_dbu $::spare_trunk_band]
  set keepouts [list [list [$core xMin] [expr {$centre_y - $band}] [$core xMax] [expr {$centre_y + $band}]]]
  set die_width [spare_microns [[$block getDieArea] xMax]]
  set clusters [lmap cluster $::spare_spine_clusters {
    lassign $cluster name fraction side flops
    list $name spine [expr {$fraction * $die_width}] \
      [expr {[spare_microns $centre_y] + $side * $::spare_trunk_offset}] $flops
  }]
  insert_spares $clusters $keepouts
  check_placement -verbose
}
estimate_parasitics -placement

save_stage place
report_stage place
report_scenes place
