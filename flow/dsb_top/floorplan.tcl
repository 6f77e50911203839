# ============================================================================
# floorplan.tcl -- dsb_top outline, bank array, pins, scan swap
# ============================================================================

source $::env(FLOW_DIR)/dsb_top/setup.tcl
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
# Outline from the banks and the top's own cell area
# ----------------------------------------------------------------------------
# Channels and margins come from the settings. The spine was sized at RTL
# freeze for the top's placed cells at the target utilization, and it stays
# at that height, so the outline holds through later RTL changes.
# Rows narrower than the least row width are cut and hold no cells
proc row_strip {width} {
  return [expr {$width >= $::min_row_width ? $width : 0.0}]
}

set bank_master [[ord::get_db] findMaster dsb_bank]
set bank_width  [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set core_width  [snap_up [expr {$::west_channel + 2 * $bank_width + $::middle_channel + $::edge_margin}] $::site_width]
set cell_area   [standard_cell_area]
set placed_area [expr {$cell_area * $::placement_growth}]
set fixed_free  [expr {[row_strip [expr {$::west_channel - $::macro_halo}]] * 2 * $bank_height \
                     + [row_strip [expr {$::middle_channel - 2 * $::macro_halo}]] * 2 * $bank_height \
                     + [row_strip [expr {$::edge_margin - $::macro_halo}]] * (2 * $bank_height + 2 * $core_width)}]
set sized_spine [expr {($placed_area / $::utilization - $fixed_free) / $core_width + 2 * $::macro_halo}]
set sized_spine [snap_up [expr {max($sized_spine, $::min_spine)}] $::row_height]
set spine $::frozen_spine
if {$sized_spine > $spine} {
  puts [format "outline: cells would need a spine of %.2f um, held at %.2f um" $sized_spine $spine]
}
set core_height [snap_up [expr {2 * $bank_height + $spine + 2 * $::edge_margin}] $::row_height]
set margin_x    [snap_up $::core_margin $::site_width]
set margin_y    [snap_up $::core_margin $::row_height]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]
set free_area   [expr {$fixed_free + ($spine - 2 * $::macro_halo) * $core_width}]
puts [format "outline: cells %.0f um2, %.0f um2 placed, fixed channels %.0f um2, spine %.2f um" \
  $cell_area $placed_area $fixed_free $spine]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um (%.3f:1), utilization %.1f%% of %.0f um2" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {100.0 * $placed_area / $free_area}] $free_area]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_cell_tracks

# ----------------------------------------------------------------------------
# Bank array
# ----------------------------------------------------------------------------
# The west channel and the south margin here hold the core edge, so the
# banks sit at these offsets from the core corner.
set column_x(west) [snap_up [expr {$margin_x + $::west_channel}] $::site_width]
set column_x(east) [snap_up [expr {$column_x(west) + $bank_width + $::middle_channel}] $::site_width]
set row_y(south)   [snap_up [expr {$margin_y + $::edge_margin}] $::row_height]
set row_y(north)   [expr {$row_y(south) + $bank_height + $spine}]
foreach entry $::bank_plan {
  lassign $entry pattern orientation column row
  set inst [find_macro $pattern dsb_bank]
  place_macro -macro_name [$inst getName] -location [list $column_x($column) $row_y($row)] -orientation $orientation
  $inst setPlacementStatus FIRM
}
set spine_low  [expr {$row_y(south) + $bank_height + $::macro_halo}]
set spine_high [expr {$row_y(north) - $::macro_halo}]
add_macro_halos $::macro_halo
cut_rows -halo_width_x $::macro_halo -halo_width_y $::macro_halo -row_min_width $::min_row_width

# ----------------------------------------------------------------------------
# West channel fence
# ----------------------------------------------------------------------------
# Logic spread along the channel's rows filled its vertical tracks, so the
# rows away from the spine and the input pins hold the clock trunk alone
set block  [ord::get_db_block]
set region [odb::dbRegion_create $block west_channel]
$region setRegionType EXCLUSIVE
set fence_left  [ord::microns_to_dbu $margin_x]
set fence_right [ord::microns_to_dbu [expr {$column_x(west) - $::macro_halo}]]
foreach {low high} [list \
    $::fence_start [expr {$spine_low - $::macro_halo - $::fence_clearance}] \
    [expr {$spine_high + $::macro_halo + $::fence_clearance}] [expr {$margin_y + $core_height}]] {
  odb::dbBox_create $region $fence_left [ord::microns_to_dbu $low] $fence_right [ord::microns_to_dbu $high]
}
odb::dbGroup_create $region west_trunk

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------
set edge_length(west)  $die_height
set edge_length(east)  $die_height
set edge_length(south) $die_width
set edge_length(north) $die_width
set edge_region(west)  left
set edge_region(east)  right
set edge_region(south) bottom
set edge_region(north) top
set middle_low  [expr {$column_x(west) + $bank_width}]
set middle_high [expr {$column_x(east)}]
set ports [signal_ports]
foreach entry $::pin_plan {
  lassign $entry pattern edge from to
  set names [lsearch -all -inline -glob $ports $pattern]
  switch $from {
    spine {
      set start $spine_low
      set end   $spine_high
    }
    middle {
      set start [expr {$middle_low - $to}]
      set end   [expr {$middle_high + $to}]
    }
    default {
      set start [expr {$from * $edge_length($edge)}]
      set end   [expr {$to * $edge_length($edge)}]
    }
  }
  set_io_pin_constraint -region $edge_region($edge):[format %.2f $start]-[format %.2f $end] -pin_names $names
}
place_pins -hor_layers [lindex $::pin_layers 0] -ver_layers [lindex $::pin_layers 1] -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
swap_scan_flops scan_en

save_stage floorplan
report_stage floorplan
