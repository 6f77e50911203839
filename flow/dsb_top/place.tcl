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
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
global_placement -timing_driven -routability_driven -density $::place_density

# Tie cells by area: the pins of each tie net within one square of the
# grid below take a tie cell of their own at their centre. One tie cell
# drove the RESET_B pins of all 2,216 registers without a reset, the
# timing-driven placement buffered that net like a signal, and a branch of
# 1,200 um broke the slew limit at sign-off (run T31). The tie nets are
# dont_touch through the first placement, and split after it.
proc split_tie_nets {square} {
  set block [ord::get_db_block]
  set size  [ord::microns_to_dbu $square]
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      continue
    }
    set net [$output getNet]
    $net setDoNotTouch 0
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set key [list [expr {[$box xMin] / $size}] [expr {[$box yMin] / $size}]]
      dict lappend groups $key $iterm
    }
    if {[dict size $groups] < 2} {
      continue
    }
    set first 1
    dict for {key iterms} $groups {
      if {$first} {
        set first 0
        continue
      }
      set xs [lmap iterm $iterms {[[$iterm getInst] getBBox] xMin}]
      set ys [lmap iterm $iterms {[[$iterm getInst] getBBox] yMin}]
      set tie [odb::dbInst_create $block $master tie_split_$added]
      set tie_net [odb::dbNet_create $block tie_split_net_$added]
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $tie_net
      }
      $tie setLocation [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
      $tie setPlacementStatus PLACED
      incr added
    }
  }
  global_connect
  puts "ties: $added tie cells added, one for each square of $square um"
}
split_tie_nets $::tie_square

# ----------------------------------------------------------------------------
# Scan chains 16 to 19 through the top's own flops
# ----------------------------------------------------------------------------
stitch_top_chains $::scan_first $::scan_count $::scan_columns $::build_dir/scan_chains.txt
remove_idle_ties

# A repeater beside every switching partition pin, before any repair
add_boundary_repeaters

# Each clock gate goes to the middle of the registers that it clocks, so
# that its own tree starts where they are. Left where its enable pulled
# it, the parser's chip data gate stood in the west channel 600 um from
# 26 of its 32 registers, on a leaf of the tap's tree of its own, and its
# five-stage tree clocked them last: 0.753 ns of flat skew (run T29).
proc centre_clock_gates {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::clock_gate_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {$sink ne $inst && [$iterm isInputSignal]} {
        set box [$sink getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    $inst setLocation $x $y
    puts "clock gate [$inst getName]: to the median of its [llength $xs] registers"
  }
}
centre_clock_gates

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own. repair_design also builds
# the scan_en tree, which fans out to every flop.
buffer_ports -inputs -outputs
# The west edge's port buffers are repeaters, and stay in the channel's
# fence beside their pins
proc fence_west_port_buffers {} {
  set block [ord::get_db_block]
  set group [$block findGroup west_trunk]
  set west  [[$block getDieArea] xMin]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box xMin] > $west} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || ![string match *buf* [[$inst getMaster] getName]]} {
        continue
      }
      $group addInst $inst
      incr added
    }
  }
  puts "place: $added port buffers of the west edge in the channel's fence"
}
fence_west_port_buffers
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
