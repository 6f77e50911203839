# ============================================================================
# ports.tcl -- a buffer at every switching port after each setup repair
# ============================================================================

# Sign-off wants a buffer at each switching port. Setup repair at global
# route removed m_axis_tready's port buffer and hold buffer and wired the
# port to logic (release run R6, run T34). Held off by dont_touch on the
# port nets, or by no buffer removal at all, the same repair changed its
# course and left the output merge's arbiter path 0.32 ns and 2.25 ns short
# of setup after routing (trials on R6's placement), as it removes about
# 1,200 buffers of the placement's repair there. So the repairs run as
# before, and a port that has lost its buffer gets a new one beside its
# pin afterwards, ahead of the hold repair and legalization that follow.
set ::restored_port_buffer sg13g2_buf_2

# Cells that may stand at a port: buffers, the scan inputs' delay cells,
# and antenna diodes beside a buffer
proc is_port_cell {master} {
  return [regexp {^sg13g2_(buf_[0-9]+|dlygate[0-9a-z_]+|antennanp)$} [$master getName]]
}

# Clock ports (clk and tck) meet their trees, not a port buffer
proc clock_port_names {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# The point inside the core nearest the port's pin
proc port_point {bterm} {
  set core  [[ord::get_db_block] getCoreArea]
  set box   [$bterm getBBox]
  set inset [ord::microns_to_dbu 2.0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x))}]
  set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, $y))}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc restore_port_buffers {} {
  set block [ord::get_db_block]
  set restored {}
  set clocks [clock_port_names]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$bterm getName] in $clocks} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    set buffered 1
    foreach iterm $iterms {
      if {![is_port_cell [[$iterm getInst] getMaster]]} {
        set buffered 0
      }
    }
    if {$buffered} {
      continue
    }
    set name [$bterm getName]
    set index 0
    while {[$block findInst port_restored_$index] ne "NULL" || [$block findNet port_restored_$index] ne "NULL"} {
      incr index
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set loads [lmap iterm $iterms {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
      }]
      insert_buffer -buffer_cell $::restored_port_buffer -load_pins [get_pins $loads] \
        -location [port_point $bterm] -buffer_name port_restored_$index -net_name port_restored_$index
    } else {
      insert_buffer -buffer_cell $::restored_port_buffer -net [get_nets [$net getName]] \
        -location [port_point $bterm] -buffer_name port_restored_$index -net_name port_restored_$index
    }
    lappend restored $name
  }
  puts "ports: [llength $restored] port buffers put back beside their pins[expr {[llength $restored] ? ": [join $restored {, }]" : ""}]"
  return $restored
}
