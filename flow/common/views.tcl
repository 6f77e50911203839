# ============================================================================
# views.tcl -- abstract and timing view of a partition
# ============================================================================
# Run once for each corner: with several corners loaded the fast view takes
# the slow clock-to-output and hides hold misses at the top.

source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl

set corner   $::env(CORNER)
set view_dir $::env(VIEW_DIR)
set stage    $::env(STAGE)
set ::extraction_dir $view_dir/extraction_$corner

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
# The view SDC holds no case analysis on the test and BIST enables, so the
# scan and BIST arcs stay in the model. A routed stage is extracted, with
# port budgets and clocks behind its tree.
if {$stage in {final detail}} {
  set ::clock_tree_built 1
  open_stage $stage $corner
  set_propagated_clock [all_clocks]
  extract_routed $corner
} else {
  open_stage $stage $corner
  estimate_parasitics -placement
}

write_timing_model -library_name $::design\_$corner -cell_name $::design $view_dir/$::design\_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Each layer in use is blocked whole, then cut back around the signal pins
# by the minimum spacing and open beyond the edge, so a top-level router
# reaches every pin from outside the block.
set pin_clearance 0.21
set edge_reach    2.0

proc box_minus {boxes hole} {
  lassign $hole hole_left hole_bottom hole_right hole_top
  set result {}
  foreach box $boxes {
    lassign $box left bottom right top
    if {$hole_left >= $right || $hole_right <= $left || $hole_bottom >= $top || $hole_top <= $bottom} {
      lappend result $box
      continue
    }
    if {$hole_bottom > $bottom} {
      lappend result [list $left $bottom $right $hole_bottom]
    }
    if {$hole_top < $top} {
      lappend result [list $left $hole_top $right $top]
    }
    set band_bottom [expr {max($bottom, $hole_bottom)}]
    set band_top    [expr {min($top, $hole_top)}]
    if {$hole_left > $left} {
      lappend result [list $left $band_bottom $hole_left $band_top]
    }
    if {$hole_right < $right} {
      lappend result [list $hole_right $band_bottom $right $band_top]
    }
  }
  return $result
}

if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set die_left   [ord::dbu_to_microns [$die xMin]]
  set die_bottom [ord::dbu_to_microns [$die yMin]]
  set die_right  [ord::dbu_to_microns [$die xMax]]
  set die_top    [ord::dbu_to_microns [$die yMax]]

  # Signal pin holes by layer
  array set holes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set left   [expr {[ord::dbu_to_microns [$shape xMin]] - $pin_clearance}]
        set bottom [expr {[ord::dbu_to_microns [$shape yMin]] - $pin_clearance}]
        set right  [expr {[ord::dbu_to_microns [$shape xMax]] + $pin_clearance}]
        set top    [expr {[ord::dbu_to_microns [$shape yMax]] + $pin_clearance}]
        if {$left   <= $die_left   + $pin_clearance} { set left   [expr {$die_left   - $edge_reach}] }
        if {$bottom <= $die_bottom + $pin_clearance} { set bottom [expr {$die_bottom - $edge_reach}] }
        if {$right  >= $die_right  - $pin_clearance} { set right  [expr {$die_right  + $edge_reach}] }
        if {$top    >= $die_top    - $pin_clearance} { set top    [expr {$die_top    + $edge_reach}] }
        lappend holes([[$shape getTechLayer] getName]) [list $left $bottom $right $top]
      }
    }
  }

  set whole_lef $view_dir/$::design.whole.lef
  write_abstract_lef -bloat_occupied_layers $whole_lef
  set stream [open $whole_lef]
  set lines [split [read $stream] "\n"]
  close $stream

  # Obstructions rewritten layer by layer
  set output {}
  set in_obstruction 0
  set layer ""
  set cut_count 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obstruction && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> left bottom right top]} {
      set pieces [list [list $left $bottom $right $top]]
      if {[info exists holes($layer)]} {
        foreach hole $holes($layer) {
          set pieces [box_minus $pieces $hole]
        }
        incr cut_count
      }
      foreach piece $pieces {
        lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$piece]
      }
      continue
    }
    lappend output $line
  }
  set stream [open $view_dir/$::design.lef w]
  puts -nonewline $stream [join $output "\n"]
  close $stream
  file delete $whole_lef
  puts "abstract: [array size holes] pin layers, $cut_count obstructions cut around pins"
}
