# ============================================================================
# check_floorplan.tcl -- hold a placed block to its floorplan targets
# ============================================================================

set block_name $::env(BLOCK)
source $::env(FLOW_DIR)/$block_name/setup.tcl

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------
# Utilization is read on the placed design, whose repair buffers add about
# 3 to 5% of cell area to the floorplan's start, hence the 4 point band.
# Pin sides list glob patterns in order, the first match binds.
set targets(dsb_bank) {
  utilization     0.62
  tolerance       0.04
  macro_halo      10.0
  top_layer       Metal5
  expected_macros 4
  macro_plan {
    {*lane*0*taps*        RM_IHPSG13_2P_512x32_c2_bm_bist    R0   *west}
    {*history*current*    RM_IHPSG13_2P_256x32_c2_bm_bist    MX   *west}
    {*history*previous*   RM_IHPSG13_2P_256x32_c2_bm_bist    R0   *west}
    {*lane*1*taps*        RM_IHPSG13_2P_512x32_c2_bm_bist    MX   *west}
  }
  pin_channels {
    {*lane*0*taps*        *history*current*}
    {*history*previous*   *lane*1*taps*}
  }
  min_pin_channel 100.0
  pin_sides {
    *                     north
  }
  pin_positions {
    clk                   0.5     0.05
  }
}
set targets(dsb_top) {
  utilization     0.66
  tolerance       0.04
  macro_halo      10.0
  top_layer       TopMetal1
  expected_macros 4
  macro_plan {
    {*bank*0*             dsb_bank    R0     southwest}
    {*bank*1*             dsb_bank    MY     southeast}
    {*bank*2*             dsb_bank    MX     northwest}
    {*bank*3*             dsb_bank    R180   northeast}
  }
  pin_channels {}
  min_pin_channel 0.0
  pin_sides {
    clk                   west
    rst_n                 west
    s_axis_*              west
    m_axis_*              east
    tck                   south
    tms                   south
    tdi                   south
    tdo                   south
    trst_n                south
    test_mode             south
    scan_*                south
  }
  pin_positions {
    clk                   0.0     0.15
    rst_n                 0.0     0.15
  }
}
if {![info exists targets($block_name)]} {
  puts "FAIL  no floorplan targets for $block_name"
  exit 1
}
dict for {key value} $targets($block_name) {
  set ::target_$key $value
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set failures 0

proc verdict {name passed detail} {
  if {$passed} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr ::failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend found $inst
    }
  }
  return $found
}

# Area covered by a list of {lx ly ux uy} boxes, overlaps counted once
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box lx ly ux uy
    lappend xs $lx $ux
    lappend ys $ly $uy
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box lx ly ux uy
        if {$x0 >= $lx && $x1 <= $ux && $y0 >= $ly && $y1 <= $uy} {
          set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_box core_lx core_ly core_ux core_uy
set die [$block getDieArea]
set die_ux [microns [$die xMax]]
set die_uy [microns [$die yMax]]

# ----------------------------------------------------------------------------
# Macros: halos and keep-outs
# ----------------------------------------------------------------------------
set halo_boxes {}
foreach inst [macros] {
  set box [$inst getBBox]
  set lx [expr {max([microns [$box xMin]] - $::target_macro_halo, $core_lx)}]
  set ly [expr {max([microns [$box yMin]] - $::target_macro_halo, $core_ly)}]
  set ux [expr {min([microns [$box xMax]] + $::target_macro_halo, $core_ux)}]
  set uy [expr {min([microns [$box yMax]] + $::target_macro_halo, $core_uy)}]
  lappend halo_boxes [list $lx $ly $ux $uy]

  set covered 0
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {[microns [$keep xMin]] <= $lx + 0.01 && [microns [$keep yMin]] <= $ly + 0.01 &&
        [microns [$keep xMax]] >= $ux - 0.01 && [microns [$keep yMax]] >= $uy - 0.01} {
      set covered 1
    }
  }
  set row_inside 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[microns [$rbox xMax]] > $lx + 0.01 && [microns [$rbox xMin]] < $ux - 0.01 &&
        [microns [$rbox yMax]] > $ly + 0.01 && [microns [$rbox yMin]] < $uy - 0.01} {
      set row_inside 1
    }
  }
  verdict "halo [$inst getName]" [expr {$covered && !$row_inside}] \
    "keep-out of $::target_macro_halo um: blockage [expr {$covered ? "present" : "missing"}], rows [expr {$row_inside ? "inside" : "cut"}]"
}
if {[llength [macros]] != $::target_expected_macros} {
  verdict "macro count" 0 "[llength [macros]] macros, planned $::target_expected_macros"
}

# ----------------------------------------------------------------------------
# Utilization with halos
# ----------------------------------------------------------------------------
# Spare cells (names from the level's spare prefix) are counted in the
# figure and apart from it, and may take at most half a point
set max_spare_points 0.5
set cell_area  0.0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [$master isFiller]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[info exists ::spare_prefix] && [string match "${::spare_prefix}*" [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
  }
}
# Spares made after placement (the partition's, at the route stage) are
# read from the routed DEF named by SPARE_DEF_FILE and added to the placed
# figure; a spare that the placed DEF holds already is counted once.
if {[info exists ::env(SPARE_DEF_FILE)] && [info exists ::spare_prefix]} {
  if {![file readable $::env(SPARE_DEF_FILE)]} {
    verdict utilization 0 "no routed layout $::env(SPARE_DEF_FILE) to count the spares from"
    exit 1
  }
  set stream [open $::env(SPARE_DEF_FILE)]
  set in_components 0
  set late_count 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
      if {![string match "${::spare_prefix}*" $name] || [$block findInst $name] ne "NULL"} {
        continue
      }
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        verdict utilization 0 "spare $name of unknown master $master_name in $::env(SPARE_DEF_FILE)"
        exit 1
      }
      set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
      set cell_area  [expr {$cell_area + $area}]
      set spare_area [expr {$spare_area + $area}]
      incr spare_count
      incr late_count
    }
  }
  close $stream
  puts "utilization: $late_count spares made after placement, from $::env(SPARE_DEF_FILE)"
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set free_area [expr {$core_area - [union_area $halo_boxes]}]
set utilization [expr {$cell_area / $free_area}]
set spare_points [expr {100 * $spare_area / $free_area}]
set utilization_detail [format "%.1f%% of %.0f um2 beside macros and halos, target %.0f%% +- %.0f, spares included (%d cells, %.0f um2, %.2f points)" \
  [expr {100 * $utilization}] $free_area [expr {100 * $::target_utilization}] [expr {100 * $::target_tolerance}] \
  $spare_count $spare_area $spare_points]
set within_target [expr {abs($utilization - $::target_utilization) <= $::target_tolerance}]
if {!$within_target && [info exists ::target_waived_up_to] && $utilization <= $::target_waived_up_to} {
  puts [format "WAIVED utilization            %s; outside its target, waived up to %.0f%%" \
    $utilization_detail [expr {100 * $::target_waived_up_to}]]
} else {
  verdict utilization $within_target $utilization_detail
}
verdict "spare utilization" [expr {$spare_points <= $max_spare_points}] \
  [format "%d spare cells take %.2f points, at most %.1f" $spare_count $spare_points $max_spare_points]

# ----------------------------------------------------------------------------
# Macro orientations and places
# ----------------------------------------------------------------------------
foreach entry $::target_macro_plan {
  lassign $entry pattern master orientation quadrant
  set found {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    verdict "macro $pattern" 0 "[llength $found] instances of $master match"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set centre_x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
  set centre_y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
  set actual_quadrant [expr {$centre_y > $die_uy / 2.0 ? "north" : "south"}][expr {$centre_x > $die_ux / 2.0 ? "east" : "west"}]
  set passed [expr {[$inst getOrient] eq $orientation && [string match $quadrant $actual_quadrant]}]
  verdict "macro [$inst getName]" $passed \
    "[$inst getOrient] in the $actual_quadrant, planned $orientation in the $quadrant"
}

# ----------------------------------------------------------------------------
# Pin channels between facing SRAM pin edges
# ----------------------------------------------------------------------------
foreach pair $::target_pin_channels {
  lassign $pair upper lower
  set upper_box [[lindex [lsearch -all -inline -glob [lmap inst [macros] {list [$inst getName] $inst}] "$upper *"] 0 1] getBBox]
  set lower_box [[lindex [lsearch -all -inline -glob [lmap inst [macros] {list [$inst getName] $inst}] "$lower *"] 0 1] getBBox]
  set width [expr {[microns [$upper_box yMin]] - [microns [$lower_box yMax]]}]
  verdict "channel $upper" [expr {$width >= $::target_min_pin_channel}] \
    [format "%.1f um to $lower, at least %.0f" $width $::target_min_pin_channel]
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc pin_edge {bterm die_ux die_uy} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set lx [microns [$box xMin]]
      set ly [microns [$box yMin]]
      set ux [microns [$box xMax]]
      set uy [microns [$box yMax]]
      if {$uy >= $die_uy - 0.01} { return [list north [expr {($lx + $ux) / 2.0}]] }
      if {$ly <= 0.01}           { return [list south [expr {($lx + $ux) / 2.0}]] }
      if {$lx <= 0.01}           { return [list west  [expr {($ly + $uy) / 2.0}]] }
      if {$ux >= $die_ux - 0.01} { return [list east  [expr {($ly + $uy) / 2.0}]] }
    }
  }
  return [list none 0]
}

set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {pattern planned} $::target_pin_sides {
    if {[string match $pattern $name]} {
      set side $planned
      break
    }
  }
  lassign [pin_edge $bterm $die_ux $die_uy] edge position
  incr checked
  if {$edge ne $side} {
    lappend misplaced "$name on $edge, planned [expr {$side eq "" ? "none" : $side}]"
  }
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] \
  "$checked signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

foreach {name fraction tolerance} $::target_pin_positions {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    verdict "pin $name" 0 "not found"
    continue
  }
  lassign [pin_edge $bterm $die_ux $die_uy] edge position
  set length [expr {$edge in {north south} ? $die_ux : $die_uy}]
  set offset [expr {$position / $length}]
  verdict "pin $name" [expr {abs($offset - $fraction) <= $tolerance}] \
    [format "at %.3f of the $edge edge, planned %.3f +- %.3f" $offset $fraction $tolerance]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_level [[$tech findLayer $::target_top_layer] getRoutingLevel]
set settings_top [lindex [split $::signal_layers -] end]
verdict "signal layer setting" [expr {$settings_top eq $::target_top_layer}] \
  "flow routes signals up to $settings_top, limit $::target_top_layer"
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$net getName]
        break
      }
    }
  }
}
verdict "signal layers" [expr {[llength $high] == 0}] \
  "[llength $high] signal pins or wires above $::target_top_layer [lrange $high 0 4]"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set plain {}
set looped 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} {
    continue
  }
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL"} {
    lappend plain [$inst getName]
    continue
  }
  incr flops
  if {[$scan_input getNet] eq [[$inst findITerm Q] getNet]} {
    incr looped
  }
}
verdict "scan flops" [expr {[llength $plain] == 0 && $flops > 0}] \
  "$flops scan flops, [llength $plain] plain flops [lrange $plain 0 4]"
if {$::scan_stitched} {
  verdict "scan chains" [expr {$looped == 0}] "$looped flops not on a chain"
} else {
  puts [format "NOTE  %-22s %s" "scan chains" "not stitched at this stage, $looped flops wait for a chain"]
}

puts [format "%d checks failed" $failures]
exit [expr {$failures > 0}]
