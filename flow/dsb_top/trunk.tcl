# ============================================================================
# trunk.tcl -- clock trunk pieces redrawn at the rule's width
# ============================================================================

# The router narrows a rule's wire to the default width where it enters a
# pin, also at the antenna diodes beside the banks' clock pins and on the
# banks' own 0.5 um wide pins. On the trunk every such piece outside the
# footprint of a trunk buffer is drawn again at the rule's width.
proc cell_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Clock pins of the banks on the net
proc block_pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc overlaps {rect box} {
  lassign $rect x0 y0 x1 y1
  lassign $box left bottom right top
  return [expr {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom}]
}

# A piece on a bank pin runs along the pin's middle, so that at the wider
# width it keeps the spacing to the bank's obstruction beside the pin. It
# leaves its outer end where it was and steps over to the middle there.
proc centre_on_pin {points rect pins} {
  foreach pin $pins {
    if {![overlaps $rect $pin] || [llength $points] != 2} {
      continue
    }
    lassign $pin left bottom right top
    lassign $points first second
    set first_inside [expr {[lindex $first 0] >= $left && [lindex $first 0] <= $right
                         && [lindex $first 1] >= $bottom && [lindex $first 1] <= $top}]
    if {[lindex $first 0] == [lindex $second 0]} {
      set middle [expr {($left + $right) / 2}]
      set inner [list $middle [lindex [expr {$first_inside ? $first : $second}] 1]]
      set step  [list $middle [lindex [expr {$first_inside ? $second : $first}] 1]]
    } else {
      set middle [expr {($bottom + $top) / 2}]
      set inner [list [lindex [expr {$first_inside ? $first : $second}] 0] $middle]
      set step  [list [lindex [expr {$first_inside ? $second : $first}] 0] $middle]
    }
    if {$first_inside} {
      return [list $inner $step $second]
    }
    return [list $first $step $inner]
  }
  return $points
}

proc inside_any {rect boxes} {
  lassign $rect x0 y0 x1 y1
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x0 >= $left && $y0 >= $bottom && $x1 <= $right && $y1 <= $top} {
      return 1
    }
  }
  return 0
}

# Outline of a path from its points, with the default extension of half
# the width at both ends
proc path_rect {points width} {
  set half [expr {$width / 2}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathfunc::min {*}$xs] - $half}] [expr {[tcl::mathfunc::min {*}$ys] - $half}] \
               [expr {[tcl::mathfunc::max {*}$xs] + $half}] [expr {[tcl::mathfunc::max {*}$ys] + $half}]]
}

# Paths of a wire as records: layer, type, rule, then its points, vias and
# patches in order. Junctions and virtual wires are not expected from the
# router, and a wire with any of them is left as it is.
proc read_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set current {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op \
      $::odb::dbWireDecoder_PATH {
        if {$current ne ""} {
          lappend paths $current
        }
        set current [dict create layer [$decoder getLayer] type [$decoder getWireType] rule NULL items {}]
      } \
      $::odb::dbWireDecoder_RULE {
        dict set current rule [$decoder getRule]
      } \
      $::odb::dbWireDecoder_POINT {
        dict lappend current items [list point {*}[$decoder getPoint]]
      } \
      $::odb::dbWireDecoder_POINT_EXT {
        dict lappend current items [list point {*}[$decoder getPoint_ext]]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        dict lappend current items [list via [$decoder getTechVia]]
      } \
      $::odb::dbWireDecoder_RECT {
        dict lappend current items [list rect {*}[$decoder getRect]]
      } \
      $::odb::dbWireDecoder_ITERM {
        dict lappend current items [list iterm [$decoder getITerm]]
      } \
      $::odb::dbWireDecoder_BTERM {
        dict lappend current items [list bterm [$decoder getBTerm]]
      } \
      default {
        return {}
      }
  }
  if {$current ne ""} {
    lappend paths $current
  }
  return $paths
}

proc widen_trunk_tapers {} {
  set widened 0
  foreach net [[ord::get_db_block] getNets] {
    set ndr [$net getNonDefaultRule]
    set wire [$net getWire]
    if {$ndr eq "NULL" || $wire eq "NULL"} {
      continue
    }
    set paths [read_paths $wire]
    if {$paths eq ""} {
      puts "trunk: [$net getName] left as routed"
      continue
    }
    set boxes [cell_boxes $net]
    set pins  [block_pin_boxes $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
      set layer [dict get $path layer]
      set rule  [dict get $path rule]
      set points {}
      foreach item [dict get $path items] {
        if {[lindex $item 0] eq "point"} {
          lappend points [lrange $item 1 2]
        }
      }
      set items [dict get $path items]
      set tapered [expr {$rule eq "NULL" && [llength $points] > 1}]
      set rect [path_rect $points [$layer getWidth]]
      if {$tapered && ![inside_any $rect $boxes]} {
        set rule [$ndr getLayerRule $layer]
        set moved [centre_on_pin $points $rect $pins]
        if {[llength $moved] != [llength $points]} {
          set items [lmap point $moved {list point {*}$point}]
        }
        incr widened
      }
      if {$rule eq "NULL"} {
        $encoder newPath $layer [dict get $path type]
      } else {
        $encoder newPath $layer [dict get $path type] $rule
      }
      foreach item $items {
        switch -- [lindex $item 0] {
          point {
            $encoder addPoint {*}[lrange $item 1 end]
          }
          via {
            $encoder addTechVia [lindex $item 1]
          }
          rect {
            $encoder addRect {*}[lrange $item 1 end]
          }
          iterm {
            $encoder addITerm [lindex $item 1]
          }
          bterm {
            $encoder addBTerm [lindex $item 1]
          }
        }
      }
    }
    $encoder end
  }
  puts "trunk: $widened narrowed pieces drawn at the rule's width"
  return $widened
}
