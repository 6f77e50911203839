# ============================================================================
# spares.tcl -- spare cells for metal-only changes
# ============================================================================
# Spare gates, a few scan flops, a shared tie cell and spare antenna diodes,
# in clusters. They are created after scan stitching and the last
# incremental placement, on free sites of the legal placement or, where
# the gaps are too short for them, on sites free of fixed cells ahead of
# legalization, and placed FIXED, so that later placement keeps them
# where they are. Every input,
# the diodes' included, is tied to the cluster's tie cell; the flops' clock
# and reset pins too, so they join no clock tree and hold 0. The gates, ties
# and diodes are dont_touch, so that no repair removes or resizes them. The
# flops are not: a dont_touch flop stops the clock tree builder.
#
# Settings of the level:
#   ::spare_prefix   instance and net name prefix, which the stitchers skip
#   ::spare_mixes    {kind {master count ...}} for each kind of cluster
#   ::spare_tie      tie cell and its output pin
#   ::spare_diode    antenna diode master, and ::spare_diodes per cluster
#   ::spare_flop     scan flop master
# Each cluster is {name kind x y flops} in microns, from the level's plan.

proc spare_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Occupied spans of each row, from every placed instance and hard blockage,
# and from the keep-out boxes that the level names (in dbu)
# With movable 0, only fixed instances take sites, for spares made before
# the legal placement, which then moves the other cells off them
proc spare_row_spans {keepouts {movable 1}} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set boxes $keepouts
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || (!$movable && ![$inst isFixed])} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set ::spare_rows {}
  set index 0
  foreach entry $rows {
    lassign $entry row x0 y0 x1 y1
    set spans {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $y1 && $by1 > $y0 && $bx0 < $x1 && $bx1 > $x0} {
        lappend spans [list $bx0 $bx1]
      }
    }
    lappend ::spare_rows [list $row $x0 $y0 $x1 $y1]
    set ::spare_spans($index) [lsort -integer -index 0 $spans]
    incr index
  }
}

# The free site nearest (x, y) in dbu for a cell of the given width, within
# reach: {row index, x} or an empty list
proc spare_free_site {x y width reach} {
  set best {}
  set best_distance [expr {$reach + 1}]
  set index 0
  foreach entry $::spare_rows {
    lassign $entry row x0 y0 x1 y1
    set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
    if {$dy >= $best_distance} {
      incr index
      continue
    }
    set site  [[$row getSite] getWidth]
    set start $x0
    foreach span [concat $::spare_spans($index) [list [list $x1 $x1]]] {
      lassign $span low high
      # Free gap from start to low, on the row's site grid
      set left  [expr {$x0 + (($start - $x0 + $site - 1) / $site) * $site}]
      set right [expr {$low - $width}]
      if {$right >= $left} {
        set want [expr {$x - $width / 2}]
        set at [expr {$want < $left ? $left : ($want > $right ? $right : $want)}]
        set at [expr {$x0 + (($at - $x0) / $site) * $site}]
        if {$at < $left} {
          set at [expr {$at + $site}]
        }
        if {$at <= $right} {
          set distance [expr {hypot($at + $width / 2 - $x, $dy)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $index $at]
          }
        }
      }
      if {$high > $start} {
        set start $high
      }
    }
    incr index
  }
  return $best
}

proc spare_take_site {index x width} {
  set spans [concat $::spare_spans($index) [list [list $x [expr {$x + $width}]]]]
  set ::spare_spans($index) [lsort -integer -index 0 $spans]
}

proc spare_place {inst x y reach} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set found  [spare_free_site $x $y $width $reach]
  if {$found eq {}} {
    error "spares: no free site for [$inst getName] within [spare_microns $reach] um of ([spare_microns $x], [spare_microns $y])"
  }
  lassign $found index at
  lassign [lindex $::spare_rows $index] row x0 y0
  $inst setOrient [$row getOrient]
  $inst setLocation $at $y0
  $inst setPlacementStatus FIRM
  spare_take_site $index $at $width
}

# Creates the clusters, returns the spare gates and flops by master
proc insert_spares {clusters keepouts {movable 1}} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set reach  [ord::microns_to_dbu $::spare_reach]
  spare_row_spans $keepouts $movable
  lassign $::spare_tie tie_name tie_pin
  set tie_master   [$db findMaster $tie_name]
  set diode_master [$db findMaster $::spare_diode]
  set flop_master  [$db findMaster $::spare_flop]
  set counts {}
  set keep {}
  foreach cluster $clusters {
    lassign $cluster name kind x_um y_um flops
    set x [ord::microns_to_dbu $x_um]
    set y [ord::microns_to_dbu $y_um]
    set prefix "$::spare_prefix${name}_"

    # The tie cell at the centre, the rest around it
    set tie [odb::dbInst_create $block $tie_master ${prefix}tie]
    spare_place $tie $x $y $reach
    set net [odb::dbNet_create $block ${prefix}tie_net]
    [$tie findITerm $tie_pin] connect $net
    lappend keep $tie

    set cells {}
    foreach {master_name count} [dict get $::spare_mixes $kind] {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      for {set i 0} {$i < $count} {incr i} {
        lappend cells [list $master "[string map {sg13g2_ {}} $master_name]_$i"]
      }
    }
    for {set i 0} {$i < $flops} {incr i} {
      lappend cells [list $flop_master "[string map {sg13g2_ {}} $::spare_flop]_$i"]
    }
    for {set i 0} {$i < $::spare_diodes} {incr i} {
      lappend cells [list $diode_master "diode_$i"]
    }
    # Widest first, since wide gaps are the fewest
    set cells [lsort -integer -decreasing -stride 2 -index 0 [concat {*}[lmap entry $cells {
      list [[lindex $entry 0] getWidth] $entry
    }]]]
    foreach {width entry} $cells {
      lassign $entry master suffix
      set inst [odb::dbInst_create $block $master $prefix$suffix]
      spare_place $inst $x $y $reach
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
          $iterm connect $net
        }
      }
      if {$master ne $flop_master} {
        lappend keep $inst
      }
      dict incr counts [$master getName]
    }
    $net setDoNotTouch 1
  }
  foreach inst $keep {
    $inst setDoNotTouch 1
  }
  global_connect
  set total 0
  foreach {master count} $counts {
    puts [format "spares: %-20s %4d" $master $count]
    incr total $count
  }
  puts "spares: [llength $clusters] clusters, $total cells besides their [llength $clusters] tie cells"
  return $counts
}

# ----------------------------------------------------------------------------
# Cluster plans
# ----------------------------------------------------------------------------
# The points split into count groups along their longer spread, each group's
# centre; ten rounds of k-means from there
proc spare_group_centres {points count} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set centres {}
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {$group * [llength $sorted] / $count}]
    set last  [expr {($group + 1) * [llength $sorted] / $count - 1}]
    lappend centres [lindex $sorted [expr {($first + $last) / 2}]]
  }
  for {set round 0} {$round < 10} {incr round} {
    set sums {}
    foreach point $points {
      lassign $point px py
      set nearest 0
      set best {}
      set index 0
      foreach centre $centres {
        set distance [expr {hypot($px - [lindex $centre 0], $py - [lindex $centre 1])}]
        if {$best eq {} || $distance < $best} {
          set best $distance
          set nearest $index
        }
        incr index
      }
      dict lappend sums $nearest $point
    }
    set centres [lmap index [lsort -integer [dict keys $sums]] {
      set group [dict get $sums $index]
      list [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}] \
           [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    }]
  }
  return $centres
}

# Grid points over a box, farthest from the given centres first
proc spare_spread_centres {box columns rows count avoid} {
  lassign $box x0 y0 x1 y1
  set ranked {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
      set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
      set nearest 1e9
      foreach centre $avoid {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
      }
      lappend ranked [list $nearest $x $y]
    }
  }
  return [lmap entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$count - 1}]] {lrange $entry 1 2}]
}
