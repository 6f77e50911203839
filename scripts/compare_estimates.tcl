# ============================================================================
# compare_estimates.tcl -- placement and global-route estimates against the
# routed extraction of the same layout
# ============================================================================
# Reads a level's final database, estimates every signal net's wire
# capacitance as placement does (at the platform's values, whatever the
# level's setup scales) and as global route does (routed again on the final
# placement), then extracts the routed wires as sign-off does, at the slow
# corner. Writes one row a net and, by half-perimeter class, the ratio of
# extraction over estimate: in total, and as median with 10% and 90%
# points. Nets that an estimate leaves without wire are counted and left
# out of its ratios: the placement estimate skips every net that no timed
# path of the mode crosses (1,194 nets on trial T21's placement, none of
# them timed). The ratio of nets over 200 um, over the corner's capacitance
# scale, is what a level's ::estimate_capacitance takes.
#
# Environment: BLOCK, BUILD_DIR, FLOW_DIR, SDC_FILES, OUT_FILE.

source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/tracks.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl

# The platform's estimate is the reference, whatever the level scales
set level_factor [expr {[info exists ::estimate_capacitance] ? $::estimate_capacitance : 1.0}]
unset -nocomplain ::estimate_capacitance
set ::clock_tree_built 1
set ::extraction_dir $::build_dir/estimates
open_stage final slow
set_propagated_clock [all_clocks]

# Signal nets with two or more placed pins, by half-perimeter
set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  lappend nets [list [$net getName] $span]
}
if {[llength $nets] == 0} {
  error "no signal net with two placed pins in $::build_dir/final.odb"
}

proc wire_capacitance {name} {
  set text [with_output_to_variable report {report_net -digits 6 [get_nets $name]}]
  if {![regexp {Wire capacitance:\s*([0-9.eE+-]+)} $report -> value]} {
    error "no wire capacitance in the report of net $name"
  }
  return $value
}

proc read_all {key} {
  global nets readings
  foreach item $nets {
    dict set readings([lindex $item 0]) $key [wire_capacitance [lindex $item 0]]
  }
}

estimate_parasitics -placement
read_all placement

set_layer_adjustments
global_route -congestion_iterations 50
estimate_parasitics -global_routing
read_all groute

extract_routed slow
read_all routed

# ----------------------------------------------------------------------------
# Table and summary
# ----------------------------------------------------------------------------
set classes {{0 50} {50 100} {100 200} {200 500} {500 1000} {1000 100000}}
proc quantile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1) + 0.5)}]]
}

set stream [open $::env(OUT_FILE) w]
puts $stream "# $::design: routed extraction (slow corner, sign-off's) over estimate, wire capacitance of signal nets"
puts $stream "# level's ::estimate_capacitance: $level_factor; slow corner capacitance scale: $::capacitance_scale(slow)"
array set unestimated {placement 0 groute 0}
foreach estimate {placement groute} {
  puts $stream [format "%-10s %-12s %6s %8s %8s %8s %8s" $estimate "span um" nets total median p10 p90]
  foreach class $classes {
    lassign $class low high
    set ratios {}
    set sum_routed 0.0
    set sum_estimate 0.0
    foreach item $nets {
      lassign $item name span
      if {$span < $low || $span >= $high} {
        continue
      }
      set routed [dict get $readings($name) routed]
      set guess  [dict get $readings($name) $estimate]
      if {$guess <= 0.0} {
        incr unestimated($estimate)
        continue
      }
      lappend ratios [expr {$routed / $guess}]
      set sum_routed   [expr {$sum_routed + $routed}]
      set sum_estimate [expr {$sum_estimate + $guess}]
    }
    if {[llength $ratios] == 0} {
      continue
    }
    puts $stream [format "%-10s %-12s %6d %8.3f %8.3f %8.3f %8.3f" $estimate "$low-$high" [llength $ratios] \
      [expr {$sum_routed / $sum_estimate}] [quantile $ratios 0.5] [quantile $ratios 0.1] [quantile $ratios 0.9]]
  }
}
puts $stream "# nets without estimated wire: placement $unestimated(placement), global route $unestimated(groute)"
puts $stream "# net span_um placement_pf groute_pf routed_pf"
foreach item $nets {
  lassign $item name span
  dict with readings($name) {
    puts $stream [format "%s %.1f %.6f %.6f %.6f" $name $span $placement $groute $routed]
  }
}
close $stream

# Nets over 200 um: the factor that the level's estimate would take
set long_routed 0.0
set long_placed 0.0
foreach item $nets {
  lassign $item name span
  set placed [dict get $readings($name) placement]
  if {$span >= 200 && $placed > 0.0} {
    set long_routed [expr {$long_routed + [dict get $readings($name) routed]}]
    set long_placed [expr {$long_placed + $placed}]
  }
}
if {$long_placed <= 0.0} {
  error "no net over 200 um with a placement estimate"
}
set ratio [expr {$long_routed / $long_placed}]
puts [format "DONE  estimates %s: nets over 200 um read %.3f times their placement estimate at the slow corner, %.3f over its scale (level takes %s), table in %s" \
  $::design $ratio [expr {$ratio / $::capacitance_scale(slow)}] $level_factor $::env(OUT_FILE)]
