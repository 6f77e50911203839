# ============================================================================
# supply_shapes.tcl -- list supply wires and vias of a layout
# ============================================================================

set layout      $::env(LAYOUT)
set shapes_file $::env(SHAPES_FILE)

if {![file readable $layout]} {
  puts "missing layout $layout"
  exit 1
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $layout
}

set block [ord::get_db_block]
set stream [open $shapes_file w]

proc microns {value} {
  return [format %.4f [ord::dbu_to_microns $value]]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Cuts of a via: layer, count and area of one cut
# ----------------------------------------------------------------------------
proc via_cuts {box} {
  set via [$box getBlockVia]
  if {$via ne "NULL" && [$via hasParams]} {
    set params [$via getViaParams]
    set count [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
    set area [expr {[ord::dbu_to_microns [$params getXCutSize]] * [ord::dbu_to_microns [$params getYCutSize]]}]
    return [list [[$params getCutLayer] getName] $count $area]
  }
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  set count 0
  set area 0.0
  set layer ""
  foreach shape [$via getBoxes] {
    if {[[$shape getTechLayer] getType] ne "CUT"} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    incr count
    set area [expr {[ord::dbu_to_microns [$shape getDX]] * [ord::dbu_to_microns [$shape getDY]]}]
  }
  return [list $layer $count $area]
}

# ----------------------------------------------------------------------------
# Wires and vias of every supply net
# ----------------------------------------------------------------------------
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [via_cuts $box] cut_layer count area
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        puts $stream [join [list via $name $cut_layer [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
          {*}[box_microns $box] $count $area] \t]
      } else {
        puts $stream [join [list wire $name [[$box getTechLayer] getName] {*}[box_microns $box]] \t]
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        puts $stream [join [list pin $name [[$box getTechLayer] getName] {*}[box_microns $box]] \t]
      }
    }
  }
}

# Macros own the metal under their supply pins
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $stream [join [list macro [$inst getName] [[$inst getMaster] getName] {*}[box_microns [$inst getBBox]]] \t]
  }
}
close $stream
puts "wrote supply shapes of [$block getName] to $shapes_file"
