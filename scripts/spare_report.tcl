# ============================================================================
# spare_report.tcl -- spare cells of a routed level, against its plan
# ============================================================================
# Reads the level's routed DEF and reports its spare cells: the count of
# each type against the plan of the level's settings, their placement
# status, their inputs' ties, their free outputs, and where they stand.
# In the partition, for each lane's output registers, the distance to the
# nearest spare of each type; at the top, their clearance from the clock
# trunk. Fails on a missing or extra spare, one not FIXED, an input not
# tied to a spare tie cell, a spare in a kept-out area, or too few spares
# near the lanes.
#
# After a metal-only ECO, USED_FILE names the spares that the patch wires,
# one a line. Each of those must drive a net and may leave its ties; every
# other spare must stay tied with its output free, and the report counts
# what is left of each type for the next change.

set level  $::env(BLOCK)
set report $::env(REPORT_FILE)
source $::env(FLOW_DIR)/$level/setup.tcl

proc give_up {text} {
  puts "FAIL  spare-report $::level: $text"
  exit 1
}
if {![file readable $::env(DEF_FILE)]} {
  give_up "missing $::env(DEF_FILE)"
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set failures {}
set lines {}

# Spares that an ECO wires
set wired {}
if {[info exists ::env(USED_FILE)] && $::env(USED_FILE) ne ""} {
  if {![file readable $::env(USED_FILE)]} {
    give_up "missing $::env(USED_FILE)"
  }
  set stream [open $::env(USED_FILE)]
  foreach name [split [read $stream] "\n"] {
    if {[string trim $name] ne ""} {
      dict set wired [string trim $name] 1
    }
  }
  close $stream
  if {[dict size $wired] == 0} {
    give_up "no spare named in $::env(USED_FILE)"
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# The plan: count of each master
# ----------------------------------------------------------------------------
set tie_master [lindex $::spare_tie 0]
set planned {}
proc plan_add {kind count flops} {
  foreach {master number} [dict get $::spare_mixes $kind] {
    dict incr ::planned $master [expr {$number * $count}]
  }
  dict incr ::planned $::spare_flop $flops
  dict incr ::planned [lindex $::spare_tie 0] $count
  dict incr ::planned $::spare_diode [expr {$::spare_diodes * $count}]
}
if {$level eq "dsb_bank"} {
  plan_add lane [expr {[llength $::spare_lanes] * $::spare_lane_clusters}] \
    [expr {[llength $::spare_lanes] * $::spare_lane_flops}]
  plan_add spread $::spare_spread_clusters 0
} else {
  set flops 0
  foreach cluster $::spare_spine_clusters {
    incr flops [lindex $cluster 3]
  }
  plan_add spine [llength $::spare_spine_clusters] $flops
}

# ----------------------------------------------------------------------------
# Spares found, their status, ties and outputs
# ----------------------------------------------------------------------------
set spares {}
set found {}
set free_outputs 0
set used {}
foreach inst [$block getInsts] {
  if {![string match "${::spare_prefix}*" [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  lappend spares $inst
  dict incr found $master
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "[$inst getName] is [$inst getPlacementStatus], not FIXED"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT"} {
      if {$master eq $tie_master} {
        continue
      }
      set tied 0
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          set driver [$other getInst]
          if {[$other getIoType] eq "OUTPUT" && [[$driver getMaster] getName] eq $tie_master
              && [string match "${::spare_prefix}*" [$driver getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied && ![dict exists $wired [$inst getName]]} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not tied to a spare tie cell"
      }
    } elseif {$master ne $tie_master} {
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        incr free_outputs
        if {[dict exists $wired [$inst getName]]} {
          lappend failures "[$inst getName] is wired by the ECO but its output drives nothing"
        }
      } else {
        dict set used [$inst getName] 1
        if {[dict size $wired] && ![dict exists $wired [$inst getName]]} {
          lappend failures "[$inst getName] drives a net but the ECO does not wire it"
        }
      }
    }
  }
}
dict for {name flag} $wired {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend failures "$name, wired by the ECO, is not in the layout"
  }
}
if {[llength $spares] == 0} {
  give_up "no spare cell named ${::spare_prefix}* in $::env(DEF_FILE)"
}

lappend lines "Spare cells of $level in $::env(DEF_FILE)" ""
lappend lines [format "%-20s %8s %8s" master planned found]
set total_planned 0
set total_found 0
foreach master [lsort [dict keys [dict merge $planned $found]]] {
  set want [expr {[dict exists $planned $master] ? [dict get $planned $master] : 0}]
  set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
  lappend lines [format "%-20s %8d %8d" $master $want $have]
  incr total_planned $want
  incr total_found $have
  if {$want != $have} {
    lappend failures "$master: $have found, $want planned"
  }
}
lappend lines [format "%-20s %8d %8d" total $total_planned $total_found]
set gates [expr {$total_found - [dict get $found $tie_master] - [dict get $found $::spare_diode]}]
lappend lines "" "$gates gates and flops, [dict get $found $tie_master] tie cells, [dict get $found $::spare_diode] antenna diodes; [dict size $used] with a used output, $free_outputs free outputs"

# What an ECO wired and what is left of each type
if {[dict size $wired]} {
  set taken {}
  dict for {name flag} $wired {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dict incr taken [[$inst getMaster] getName]
    }
  }
  lappend lines "" "Wired by the ECO ($::env(USED_FILE)) and left free" "" [format "%-20s %8s %8s" master wired left]
  foreach master [lsort [dict keys $found]] {
    set took [expr {[dict exists $taken $master] ? [dict get $taken $master] : 0}]
    lappend lines [format "%-20s %8d %8d" $master $took [expr {[dict get $found $master] - $took}]]
  }
}

# Logic spares: gates and flops, by master
set logic {}
foreach inst $spares {
  set master [[$inst getMaster] getName]
  if {$master ni [list $tie_master $::spare_diode]} {
    dict lappend logic $master $inst
  }
}

# ----------------------------------------------------------------------------
# Where they stand
# ----------------------------------------------------------------------------
proc inside {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

if {$level eq "dsb_bank"} {
  # The macro column with its pin channels
  set column {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      if {$column eq {}} {
        set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lassign $column x0 y0 x1 y1
      set column [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                       [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  lassign $column x0 y0 x1 y1
  set halo $::macro_halo
  set column [list [um [$core xMin]] [expr {[um $y0] - $halo}] [expr {[um $x1] + $halo}] [expr {[um $y1] + $halo}]]
  foreach inst $spares {
    if {[inside [centre $inst] $column]} {
      lappend failures "[$inst getName] lies in the macro column or a pin channel"
    }
  }

  # Distance from each lane's output registers to the nearest spare of each type
  set near_reach 100.0
  set near {}
  lappend lines "" "Nearest spare of each type from each lane's output registers, um (median and worst over the registers)"
  set header [format "%-8s %5s" lane regs]
  foreach master [lsort [dict keys $logic]] {
    append header [format " %17s" [string map {sg13g2_ {}} $master]]
  }
  lappend lines $header
  foreach lane $::spare_lanes {
    lassign $lane lane_name pattern
    set registers {}
    foreach inst [$block getInsts] {
      if {[regexp $pattern [$inst getName]]} {
        lappend registers [centre $inst]
      }
    }
    if {[llength $registers] == 0} {
      lappend failures "no output register of $lane_name"
      continue
    }
    set row [format "%-8s %5d" $lane_name [llength $registers]]
    foreach master [lsort [dict keys $logic]] {
      set nearest {}
      foreach register $registers {
        set best 1e9
        foreach inst [dict get $logic $master] {
          set best [expr {min($best, [distance $register [centre $inst]])}]
        }
        lappend nearest $best
      }
      set sorted [lsort -real $nearest]
      append row [format " %8.1f %8.1f" [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
    }
    lappend lines $row
    foreach master [dict keys $logic] {
      foreach inst [dict get $logic $master] {
        foreach register $registers {
          if {[distance $register [centre $inst]] <= $near_reach} {
            dict set near [$inst getName] 1
          }
        }
      }
    }
  }
  set share [expr {double([dict size $near]) / $gates}]
  lappend lines "" [format "%d of %d gates and flops (%.0f%%) lie within %.0f um of a lane's output register" \
    [dict size $near] $gates [expr {100 * $share}] $near_reach]
  if {$share < 0.4} {
    lappend failures [format "only %.0f%% of the spares within %.0f um of the lanes' output registers, at least 40%%" \
      [expr {100 * $share}] $near_reach]
  }
} else {
  # The clock trunk: its band along the spine's centre, and its buffers
  set trunk {}
  foreach inst [$block getInsts] {
    if {[regexp {^(clk_trunk_|clk_h_|clk_tap$|clk_port$)} [$inst getName]]} {
      lappend trunk $inst
    }
  }
  if {[llength $trunk] == 0} {
    give_up "no clock trunk buffer found"
  }
  set closest 1e9
  set closest_pair {}
  foreach inst $spares {
    foreach buffer $trunk {
      set gap [distance [centre $inst] [centre $buffer]]
      if {$gap < $closest} {
        set closest $gap
        set closest_pair [list [$inst getName] [$buffer getName]]
      }
    }
  }
  set trunk_ys [lmap buffer $trunk {
    if {![string match clk_trunk_spine* [$buffer getName]]} continue
    lindex [centre $buffer] 1
  }]
  set band_low  [expr {[tcl::mathfunc::min {*}$trunk_ys] - $::spare_trunk_band / 2}]
  set band_high [expr {[tcl::mathfunc::max {*}$trunk_ys] + $::spare_trunk_band / 2}]
  set in_band 0
  foreach inst $spares {
    set box [$inst getBBox]
    if {[um [$box yMax]] > $band_low && [um [$box yMin]] < $band_high} {
      incr in_band
      lappend failures "[$inst getName] lies in the clock trunk's row band"
    }
  }
  lappend lines "" [format "Clock trunk: %d buffers; nearest spare %.1f um from a trunk buffer (%s); %d spares in the trunk's band %.2f to %.2f um" \
    [llength $trunk] $closest [join $closest_pair " to "] $in_band $band_low $band_high]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set fence [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      foreach inst $spares {
        if {[inside [centre $inst] $fence]} {
          lappend failures "[$inst getName] lies in region [$region getName]"
        }
      }
    }
  }
}

set stream [open $report w]
puts $stream [join $lines "\n"]
if {[llength $failures]} {
  puts $stream "\nFailures:"
  foreach failure $failures {
    puts $stream "  $failure"
  }
}
close $stream
puts [join $lines "\n"]
if {[llength $failures]} {
  foreach failure [lrange $failures 0 9] {
    puts "  $failure"
  }
  puts "FAIL  spare-report $level: [llength $failures] faults, see $report"
  exit 1
}
if {[dict size $wired]} {
  puts "PASS  spare-report $level: $total_found spare cells as planned ($gates gates and flops), [dict size $wired] wired by the ECO, see $report"
} else {
  puts "PASS  spare-report $level: $total_found spare cells as planned ($gates gates and flops), see $report"
}
