# ============================================================================
# trunk.tcl -- clock trunk pieces redrawn at the rule's width
# ============================================================================

# The router narrows a rule's wire to the default width where it enters a
# pin, also at the antenna diodes beside the banks' clock pins and on the
# banks' own 0.5 um wide pins. On the trunk every such piece is drawn again
# at the rule's width, except the pin access on Metal1 and Metal2 inside the
# footprint of a trunk buffer or diode. A Metal3 piece over a diode is
# widened too: left narrow between two wide pieces, it made a notch that
# broke the Metal3 spacing rule (run T16 trial on the layout of run T15).
#
# The trunk also feeds one logic cell, the TAP's test clock mux, whose
# inputs lie one track apart: the widened Metal3 access to its clk input
# came within the spacing rule of tck's access to the next input, and the
# router narrowed it again after each of six rounds (release run R6, run
# T34: one Metal3 spacing miss left at sign-off). Inside the footprint of a
# cell with more than one input, Metal3 is pin access too.
set ::pin_access_layers {Metal1 Metal2}
set ::logic_access_layers {Metal1 Metal2 Metal3}
proc input_count {master} {
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  return $inputs
}

# Footprints of the net's cells, or only of those with more than one input
proc cell_boxes {net {logic_only 0}} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || ($logic_only && [input_count $master] < 2)} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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

# Access to a bank's clock pin on the pin's layer, drawn again at the rule's
# width: a piece along the pin's middle from inside the pin to
# ::pin_jog_reach beyond its outer edge, and there a jog to the trunk's
# wire. The router's own access jogged right at the bank's edge, where the
# widened jog broke the spacing to the bank's obstruction (trial run T17b).
# A pin whose access holds a via, or that the trunk reaches otherwise than
# by one straight piece on the pin's layer, keeps the router's access.
set ::pin_jog_reach 1.0

proc path_points {path} {
  set points {}
  foreach item [dict get $path items] {
    if {[lindex $item 0] eq "point"} {
      lappend points [lrange $item 1 2]
    }
  }
  return $points
}

proc redraw_pin_access {net paths ndr} {
  set redrawn 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set pin  [$iterm getBBox]
    set body [$inst getBBox]
    set layer ""
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
      }
    }
    if {$layer eq ""} {
      continue
    }
    set reach [ord::microns_to_dbu $::pin_jog_reach]
    set centre_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set centre_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$pin yMax] > [$body yMax]} {
      set jog_y [expr {[$pin yMax] + $reach}]
      set low   [expr {[$pin yMin] - $reach}]
      set high  $jog_y
    } elseif {[$pin yMin] < [$body yMin]} {
      set jog_y [expr {[$pin yMin] - $reach}]
      set low   $jog_y
      set high  [expr {[$pin yMax] + $reach}]
    } else {
      continue
    }
    set left  [expr {[$pin xMin] - 3 * $reach}]
    set right [expr {[$pin xMax] + 3 * $reach}]
    set kept {}
    set trunk_x ""
    set dropped_taper 0
    set usable 1
    foreach path $paths {
      set points [path_points $path]
      set inside {}
      foreach point $points {
        lassign $point x y
        lappend inside [expr {$x >= $left && $x <= $right && $y >= $low && $y <= $high}]
      }
      if {[lsearch $inside 1] < 0} {
        lappend kept $path
        continue
      }
      set has_via [expr {[lsearch -index 0 [dict get $path items] via] >= 0}]
      if {$has_via || [dict get $path layer] ne $layer} {
        set usable 0
        break
      }
      if {[lsearch $inside 0] < 0} {
        if {[dict get $path rule] eq "NULL"} {
          set dropped_taper 1
        }
        continue
      }
      # A straight upright piece from inside the window to beyond it is the
      # trunk's wire: its inner end moves to the jog
      if {[llength $points] != 2 || [lindex $points 0 0] != [lindex $points 1 0] || $trunk_x ne ""} {
        set usable 0
        break
      }
      set trunk_x [lindex $points 0 0]
      set outer [lindex $points [expr {[lindex $inside 0] ? 1 : 0}]]
      dict set path items [list [list point $trunk_x $jog_y] [list point {*}$outer]]
      if {[dict get $path rule] eq "NULL"} {
        dict set path rule [$ndr getLayerRule $layer]
        set dropped_taper 1
      }
      lappend kept $path
    }
    if {!$usable || $trunk_x eq ""} {
      continue
    }
    set items [list [list point $centre_x $centre_y] [list point $centre_x $jog_y]]
    if {$trunk_x != $centre_x} {
      lappend items [list point $trunk_x $jog_y]
    }
    set rule [$ndr getLayerRule $layer]
    lappend kept [dict create layer $layer type ROUTED rule $rule items $items]
    set paths $kept
    if {$dropped_taper} {
      set width [$rule getWidth]
      lappend ::widened_pieces [list [$layer getName] [path_rect [lmap item $items {lrange $item 1 2}] $width]]
      incr redrawn
    }
  }
  return [list $paths $redrawn]
}

proc widen_trunk_tapers {} {
  set widened 0
  set ::widened_pieces {}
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
    lassign [redraw_pin_access $net $paths $ndr] paths redrawn
    incr widened $redrawn
    set boxes [cell_boxes $net]
    set logic [cell_boxes $net 1]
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
      set access [expr {([$layer getName] in $::pin_access_layers && [inside_any $rect $boxes])
                     || ([$layer getName] in $::logic_access_layers && [inside_any $rect $logic])}]
      if {$tapered && !$access} {
        set rule [$ndr getLayerRule $layer]
        set widened_rect [path_rect $points [$rule getWidth]]
        lappend ::widened_pieces [list [$layer getName] $widened_rect]
        puts "trunk: [$net getName] [$layer getName] piece widened at\
          ([join [lmap value $widened_rect {format %.3f [ord::dbu_to_microns $value]}] { }])"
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

# ----------------------------------------------------------------------------
# Trunk nets and their neighbours
# ----------------------------------------------------------------------------
proc trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Layer name and outline of each routed segment of a net
proc segment_rects {net} {
  set rects {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  foreach path [read_paths $wire] {
    set layer [dict get $path layer]
    set rule  [dict get $path rule]
    set width [expr {$rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]}]
    set points {}
    foreach item [dict get $path items] {
      if {[lindex $item 0] eq "point"} {
        lappend points [lrange $item 1 2]
      }
    }
    if {[llength $points] > 1} {
      lappend rects [list [$layer getName] [path_rect $points $width]]
    }
  }
  return $rects
}

# Signal wires that come within twice the spacing of a widened trunk piece
# on its layer are removed, so that the router lays them again beside it: a
# neighbour routed beside a narrowed piece made the router narrow it again
# after each widening (run T15, three rounds). Clearing beside the whole
# trunk routed 234 nets again and cost 0.07 ns of hold (run T16 trial).
proc clear_trunk_neighbours {} {
  set tech [ord::get_db_tech]
  set zones {}
  foreach item $::widened_pieces {
    lassign $item layer rect
    lassign $rect x0 y0 x1 y1
    set reach [expr {2 * [[$tech findLayer $layer] getSpacing] + [[$tech findLayer $layer] getWidth]}]
    lappend zones [list $layer [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
  }
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    set near 0
    foreach item [segment_rects $net] {
      lassign $item layer rect
      foreach zone $zones {
        if {[lindex $zone 0] eq $layer && [overlaps $rect [lrange $zone 1 4]]} {
          set near 1
          break
        }
      }
      if {$near} {
        break
      }
    }
    if {$near} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "trunk: $cleared neighbour nets routed again"
  return $cleared
}

# The trunk's narrowed pieces are widened and their neighbours routed again
# with the trunk nets first, until the router narrows none (run T16 trial:
# one round left a piece next to two new neighbours). The last widening
# stands, and the router's own check counts the violations of the wiring
# as it stands. ::trunk_rerouted tells whether any wiring changed.
set ::trunk_rounds 6

proc finish_trunk {} {
  set ::trunk_rerouted 0
  for {set round 0} {$round < $::trunk_rounds} {incr round} {
    if {[widen_trunk_tapers] == 0} {
      break
    }
    set ::trunk_rerouted 1
    global_route -start_incremental
    clear_trunk_neighbours
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer -verbose 1 \
      -first_nets [lmap net [trunk_nets] {$net getName}]
  }
  if {$round == $::trunk_rounds} {
    widen_trunk_tapers
  }
  detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer -verbose 1 \
    -check_only -output_drc $::report_dir/trunk.drc.rpt
  set stream [open $::report_dir/trunk.drc.rpt]
  set text [read $stream]
  close $stream
  set violations [regexp -all {violation type} $text]
  puts "trunk: $violations routing violations after $round rounds, see $::report_dir/trunk.drc.rpt"
  return $violations
}
