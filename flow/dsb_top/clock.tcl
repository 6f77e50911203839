# ============================================================================
# clock.tcl -- dsb_top clock trunk, H to the banks and own tree
# ============================================================================

source $::env(FLOW_DIR)/dsb_top/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl

open_stage place
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}

set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster $::clock_root_buffer]

# One trunk buffer at a point, legalized and fixed once all are in
proc add_trunk_buffer {name input_net x y} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block $::trunk_master $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  $inst setLocation [ord::microns_to_dbu [snap_down $x $::site_width]] [ord::microns_to_dbu [snap_down $y $::row_height]]
  $inst setPlacementStatus PLACED
  lappend ::trunk_nets $output_net
  lappend ::trunk_cells $inst
  return $output_net
}
set ::trunk_master $buffer
set ::trunk_nets {}
set ::trunk_cells {}

# ----------------------------------------------------------------------------
# Trunk points
# ----------------------------------------------------------------------------
# clk enters at the southwest corner, climbs the west channel to the spine,
# runs east along the spine to the centre and splits in an H whose legs
# end at the banks' clock pins, at the middle of each bank's spine edge.
set clock_net [$block findNet clk]
set die       [$block getDieArea]
set banks     {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dsb_bank"} {
    lappend banks $inst
  }
}
set bank_south [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $banks] 0]
set spine_y   [expr {[ord::dbu_to_microns [[$bank_south getBBox] yMax]] + $::trunk_spine_offset}]
set channel_x [expr {[ord::dbu_to_microns [[$block getCoreArea] xMin]] + $::west_channel / 2.0}]
set clock_y   [ord::dbu_to_microns [[[$block findBTerm clk] getBBox] yMin]]

set net $clock_net
set step [expr {($spine_y - $clock_y) / $::trunk_segments}]
for {set index 1} {$index <= $::trunk_segments} {incr index} {
  set net [add_trunk_buffer clk_trunk_west$index $net $channel_x [expr {$clock_y + $index * $step}]]
}
set centre_x [expr {[ord::dbu_to_microns [$die xMax]] / 2.0}]
set step [expr {($centre_x - $channel_x) / $::trunk_segments}]
for {set index 1} {$index <= $::trunk_segments} {incr index} {
  set net [add_trunk_buffer clk_trunk_spine$index $net [expr {$channel_x + $index * $step}] $spine_y]
}
set centre_net $net

# ----------------------------------------------------------------------------
# H to the bank clock pins
# ----------------------------------------------------------------------------
set leg_nets {}
foreach side {west east} {
  set pins {}
  foreach bank $banks {
    set pin [$bank findITerm clk]
    set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
    if {($side eq "west") == ($pin_x < [ord::microns_to_dbu $centre_x])} {
      lappend pins $pin
      set leg_x [ord::dbu_to_microns $pin_x]
    }
  }
  set leg_net [add_trunk_buffer clk_h_$side $centre_net $leg_x $spine_y]
  foreach pin $pins {
    $pin disconnect
    $pin connect $leg_net
  }
}

# ----------------------------------------------------------------------------
# Tap for the top's own registers
# ----------------------------------------------------------------------------
set tap_net [add_trunk_buffer clk_tap $centre_net [expr {$centre_x + $::trunk_tap_offset}] $spine_y]
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getName] ne "clk_trunk_west1"} {
    $iterm disconnect
    $iterm connect $tap_net
  }
}

detailed_placement
foreach inst $::trunk_cells {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Non-default rule on the trunk and H, tree for the tap
# ----------------------------------------------------------------------------
# Nets behind the clock gates and the test clock mux get a tree only if
# they are listed, so the whole network below the tap is collected here
set tree_nets [list $tap_net]
set pending [list $tap_net]
while {[llength $pending] > 0} {
  set pending_net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$pending_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] findMTerm Q] ne "NULL"} {
      continue
    }
    foreach output [$inst getITerms] {
      set output_net [$output getNet]
      if {[$output isOutputSignal] && $output_net ne "NULL" && $output_net ni $tree_nets} {
        lappend tree_nets $output_net
        lappend pending $output_net
      }
    }
  }
}
create_ndr -name clock_double -width *2 -spacing *2
foreach trunk_net [concat [list $clock_net] $::trunk_nets] {
  if {$trunk_net ne $tap_net} {
    assign_ndr -ndr clock_double -net [$trunk_net getName]
  }
}
clock_tree_synthesis -clk_nets [lmap tree_net $tree_nets {$tree_net getName}] -root_buf $::clock_root_buffer -buf_list $::clock_buffers \
  -sink_clustering_size $::clock_cluster_size -apply_ndr half
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage clock
report_stage clock
report_clock_skew > $::report_dir/clock.skew.rpt
report_clock_latency > $::report_dir/clock.latency.rpt
report_worst_slack -min > $::report_dir/clock.hold.rpt
