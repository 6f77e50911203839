# ============================================================================
# repair.tcl -- dsb_top post-route repair on extracted wires
# ============================================================================

source $::env(FLOW_DIR)/dsb_top/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/dsb_top/trunk.tcl
source $::env(FLOW_DIR)/dsb_top/ports.tcl

set ::clock_tree_built 1
set ::electrical_rounds 4
set ::correlated_setup_margin 0.05
set ::correlated_rounds 3
set ::correlated_hold_margin 0.05
open_stage_scenes detail
set_dont_use $::dont_use

# Every cell's master and place are taken before any change, so that each
# resized cell moves to a legal place and its nets are routed again
remove_fillers
set places [cell_places]
global_route -start_incremental

# Sign-off reads the slow corner with the technology LEF's via resistance
# and 1.12 times the nominal capacitance, and once found a net over its
# limits that the platform's reading kept under them (run T8: 327.5 fF
# against 300 fF, and 2.735 ns of slew against 2.507 ns behind it). The
# limits and the timing repair below are judged on sign-off's reading.
extract_routed slow
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/repair.limits.before.rpt

# Electrical repair also buffers nets ahead of reset pins against noise,
# which once took the banks' reset 3.6 ns late at the slow corner. Where a
# slew or capacitance limit is broken, the net's driver is made stronger
# instead, which changes no net, a size at a time until that reading
# meets every limit (run T10: one size left a long wire at 2.735 ns).
upsize_electrical repair $::electrical_rounds
extract_routed
report_scenes repair.before

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------
# Cells that the repair leaves as they were are locked around legalization,
# so only new and resized cells move.

# The clock tree is left as it was built and balanced: timing repair moved
# a clock leaf buffer of the output merge 605 um from its gate (runs T11
# and T12, flat clk insertion 5.582 ns), dont_touch or not (run T13), so
# the tree's cells are also held FIRM while it runs
set clock_cells [get_cells -quiet {clkbuf_* clock_leaf* clock_balance* clk_*}]
set clock_gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*" *]
set held {}
foreach cell [concat $clock_cells $clock_gates] {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
set_dont_touch [concat $clock_cells $clock_gates]
puts "repair: [llength $clock_cells] clock buffers and [llength $clock_gates] clock gates left as they are"
repair_timing -setup -setup_margin $::eco_setup_margin
restore_port_buffers
repair_timing -hold -hold_margin $::eco_hold_margin

unset_dont_touch [concat $clock_cells $clock_gates]
foreach inst $held {
  $inst setPlacementStatus PLACED
}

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

# ----------------------------------------------------------------------------
# Setup on sign-off's reading of the routed wires
# ----------------------------------------------------------------------------
# Sign-off read one output merge path 0.37 ns worse than this repair's
# reading on the platform's extraction (run T15: -0.156 ns at sign-off,
# +0.216 ns here). Judged once the changed nets are routed again, on the
# correlated reading, the same layout read -0.241 ns, and a setup repair
# there resized two cells and read +0.106 ns (trial on the layout of run
# T15). Before routing, the new cells' nets have no wires, and that reading
# had found no violation. So each round extracts the routed layout, repairs
# setup on that reading alone, and routes the changed nets again. Hold is
# not repaired on it, which once left hold buffers 1 mm from their
# registers (run T8).
proc correlated_setup_slack {} {
  extract_routed slow
  set slack [tcl::mathfunc::min {*}[lmap mode {func mbist} {worst_slack -max -scene ${mode}_slow}]]
  puts "repair: setup on the correlated reading [format %.3f $slack] ns"
  return $slack
}

# A cell of a failing path that lies far outside the box of the pins it
# connects to makes two long wires of one: the output merge's remap3954 sat
# in the west channel, 400 um west of its driver and 1.8 mm from its one
# load (run T15), and resizing alone, rerouted, gained nothing (run T16
# trial: -0.241, -0.224, -0.199 ns in three rounds). Such cells go to the
# middle of their pins before repair.
set ::stranded_distance 50.0

proc pull_stranded_cells {} {
  set block [ord::get_db_block]
  set moved 0
  set seen {}
  foreach mode {func mbist} {
    foreach path [find_timing_paths -path_delay max -scene ${mode}_slow -group_path_count 50 \
                    -slack_max $::correlated_setup_margin] {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq ""} {
          continue
        }
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isSequential]} {
          continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
          }
          foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
              set box [[$other getInst] getBBox]
              lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
              lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
          }
          # A port's pin counts as one of the net's pins: left out, port
          # buffers were pulled over 500 um from their pins (trials on
          # release run R6's placement)
          foreach port [$net getBTerms] {
            set box [$port getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
          }
        }
        if {[llength $xs] == 0} {
          continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set reach [ord::microns_to_dbu $::stranded_distance]
        set left   [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
        set right  [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
        set bottom [expr {[tcl::mathfunc::min {*}$ys] - $reach}]
        set top    [expr {[tcl::mathfunc::max {*}$ys] + $reach}]
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
          continue
        }
        set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        puts [format "repair: %s moved from (%.1f, %.1f) to (%.1f, %.1f) um" $name \
          [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $middle_x] [ord::dbu_to_microns $middle_y]]
        $inst setLocation [expr {$middle_x - ([$box xMax] - [$box xMin]) / 2}] \
                          [expr {$middle_y - ([$box yMax] - [$box yMin]) / 2}]
        incr moved
      }
    }
  }
  return $moved
}

# One round of repair on the routed layout: the clock tree stays as it is,
# cells that keep their master and place are locked around legalization,
# and the nets of changed cells are routed again
proc routed_round {script} {
  set block [ord::get_db_block]
  remove_fillers
  set places [cell_places]
  global_route -start_incremental
  set clock [concat $::clock_cells $::clock_gates]
  set held {}
  foreach cell $clock {
    set inst [$block findInst [get_full_name $cell]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  set_dont_touch $clock
  uplevel #0 $script
  unset_dont_touch $clock
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
        && [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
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
  detailed_route -output_drc $::report_dir/repair.drc.rpt -bottom_routing_layer $::bottom_layer \
    -top_routing_layer $::top_layer -verbose 1
}

# ----------------------------------------------------------------------------
# Hold on sign-off's reading at the fast corner
# ----------------------------------------------------------------------------
# The platform's reading put one scan path of the output merge at +0.101 ns
# of hold at the fast corner, sign-off at -0.016 ns, and the correlated
# reading at the fast corner's capacitance at +0.004 ns (run T16 trial): a
# gated branch's long wires read later on sign-off's vias. Hold is judged
# on that reading after setup, with a margin of the 0.02 ns residual and
# 0.03 ns more. Setup, which this session then reads at the fast corner's
# capacitance, is judged again on the slow reading at the end.
proc correlated_hold_slack {} {
  extract_routed fast
  set slack [tcl::mathfunc::min {*}[lmap mode $::modes {worst_slack -min -scene ${mode}_fast}]]
  puts "repair: hold on the correlated reading [format %.3f $slack] ns"
  return $slack
}

set ::clock_cells $clock_cells
set ::clock_gates $clock_gates

proc correlated_rounds {} {
  for {set round 0} {$round < $::correlated_rounds} {incr round} {
    if {[correlated_setup_slack] >= $::correlated_setup_margin} {
      break
    }
    routed_round {
      pull_stranded_cells
      repair_timing -setup -setup_margin $::correlated_setup_margin
      restore_port_buffers
    }
  }
  for {set round 0} {$round < $::correlated_rounds} {incr round} {
    if {[correlated_hold_slack] >= $::correlated_hold_margin} {
      break
    }
    routed_round {
      repair_timing -hold -hold_margin $::correlated_hold_margin
    }
  }
}

# Trunk pieces at the rule's width first, since clearing their neighbours
# routes nets again; then setup and hold on the correlated readings, and
# the trunk once more for what those rounds narrowed, until a pass leaves
# the trunk as it was
set trunk_violations [finish_trunk]
for {set pass 0} {$pass < 2} {incr pass} {
  correlated_rounds
  set trunk_violations [finish_trunk]
  if {!$::trunk_rerouted} {
    break
  }
}
if {$trunk_violations > 0} {
  puts "repair: the widened trunk leaves $trunk_violations routing violations"
}
correlated_setup_slack
correlated_hold_slack

filler_placement $::fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $::report_dir/repair.antenna.rpt

save_stage repair

extract_routed
report_scenes repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/repair.limits.rpt
