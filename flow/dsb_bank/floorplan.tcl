# ============================================================================
# floorplan.tcl -- dsb_bank outline, macro column, pins, scan swap
# ============================================================================

source $::env(FLOW_DIR)/dsb_bank/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/tracks.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl

read_physical
read_timing slow
read_verilog $::env(NETLIST)
link_design $::design
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}

# ----------------------------------------------------------------------------
# Macro column height
# ----------------------------------------------------------------------------
set column_height 0.0
set column_width  0.0
foreach entry $::macro_column {
  lassign $entry pattern master orientation gap
  set inst [find_macro $pattern $master]
  set width  [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set column_width [expr {max($column_width, $width)}]
  set column_height [expr {$column_height + $height}]
  switch $gap {
    channel { set column_height [expr {$column_height + $::pin_channel}] }
    halo    { set column_height [expr {$column_height + 2 * $::macro_halo}] }
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The height is held by the macro column and the port band above it, and
# the width was derived from the synthesized area at RTL freeze. Flops
# count at their scan twins' size.
set core_bottom [snap_up $::core_margin $::row_height]
set core_height [snap_down [expr {$::die_height - 2 * $core_bottom}] $::row_height]
if {$column_height + $::macro_halo > $core_height} {
  error "macro column of $column_height um does not fit a core of $core_height um"
}
set cell_area [standard_cell_area]
set halo_area 0.0
foreach entry $::macro_column {
  lassign $entry pattern master
  set master_ref [[ord::get_db] findMaster $master]
  set width  [ord::dbu_to_microns [$master_ref getWidth]]
  set height [ord::dbu_to_microns [$master_ref getHeight]]
  set halo_area [expr {$halo_area + ($width + 2 * $::macro_halo) * ($height + 2 * $::macro_halo)}]
}
set core_width [snap_up [expr {($cell_area / $::utilization + $halo_area) / $core_height}] $::site_width]
set core_width [expr {max($core_width, [snap_up [expr {$column_width + 2 * $::macro_halo + $::min_lane_width}] $::site_width])}]
# The outline was fixed at RTL freeze (::die_width): the width that the
# cell area asks for is reported, and the utilization at the fixed width.
set area_width [expr {$core_width + 2 * $::core_margin}]
set die_width  $::die_width
set core_width [expr {$die_width - 2 * $::core_margin}]
puts [format "outline: cells %.0f um2, macro halos %.0f um2, width %.2f um at %.0f%%, fixed die %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $halo_area $area_width [expr {100 * $::utilization}] $die_width $::die_height \
  [expr {100 * $cell_area / ($core_width * $core_height - $halo_area)}]]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $::die_height] \
  -core_area [list $::core_margin $core_bottom [expr {$::core_margin + $core_width}] [expr {$core_bottom + $core_height}]]
make_cell_tracks

# ----------------------------------------------------------------------------
# Macro column on the west side
# ----------------------------------------------------------------------------
# The column stands on the south core edge, so the band along the spine
# edge stays free for the port registers and user state. Its west halo is
# kept inside the core as the only vertical route past the SRAMs, which
# block Metal1 to Metal4.
set top_y [expr {$core_bottom + $column_height}]
set y $top_y
foreach entry $::macro_column {
  lassign $entry pattern master orientation gap
  set inst [find_macro $pattern $master]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set y [expr {$y - $height}]
  place_macro -macro_name [$inst getName] -location [list [expr {$::core_margin + $::macro_halo}] $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  switch $gap {
    channel { set y [expr {$y - $::pin_channel}] }
    halo    { set y [expr {$y - 2 * $::macro_halo}] }
  }
}
add_macro_halos $::macro_halo
cut_rows -halo_width_x $::macro_halo -halo_width_y $::macro_halo

# ----------------------------------------------------------------------------
# Pins on the spine edge, clock at its middle
# ----------------------------------------------------------------------------
# The pins keep the places of release 1.4, where the pin placer had ordered
# them along the edge from that netlist. Left to the placer, they moved
# with each netlist, and the top's placement and its utilization with them.
source $::env(FLOW_DIR)/dsb_bank/pins.tcl
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no place in pins.tcl"
  }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
swap_scan_flops scan_en

save_stage floorplan
report_stage floorplan
