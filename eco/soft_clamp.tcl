# ============================================================================
# soft_clamp.tcl -- soft symbol clamp patch at the lanes' output registers
# ============================================================================
# The patch is cut at the D inputs of each lane's soft symbol and error
# registers, since the synthesized error logic reads accumulator bits
# directly. With c = (soft == -128) read at the soft symbol registers:
#   soft[0] and error[0]    D0 | c       (error[0] equals soft[0])
#   error[1] to error[5]    Dk | c
#   error[6]                D6 & ~c
# because -128 becomes -127, and an error of 64 or 192 becomes 63 or 191.
#
# soft_clamp_patch takes a procedure that returns a cell of a given master
# with free inputs near a point: a new instance on the synthesized netlist,
# a spare cell on the routed layout. It returns the nets it touched.

proc soft_clamp_register {lane name bit} {
  set block [ord::get_db_block]
  set pattern "^g_lane\\\\?\\\[$lane\\\\?\\\]\\.u_lane\\.$name\\\\?\\\[$bit\\\\?\\\]\\\$_DFF"
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "soft clamp: [llength $found] registers for lane $lane $name\[$bit\]"
  }
  return [lindex $found 0]
}

proc soft_clamp_place {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc soft_clamp_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    error "soft clamp: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

proc soft_clamp_gate {take_cell master place inputs output_name} {
  lassign $place x y
  set inst [$take_cell $master $x $y]
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "soft clamp: $master has no pin $pin"
    }
    $iterm connect $net
  }
  set output [soft_clamp_net $output_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  lappend ::soft_clamp_cells [$inst getName]
  return $output
}

proc soft_clamp_patch {take_cell} {
  set ::soft_clamp_cells {}
  set touched {}
  foreach lane {0 1} {
    foreach component {i q} {
      set prefix eco_clamp_l${lane}${component}

      # Registers and the nets at their D inputs
      for {set bit 0} {$bit < 8} {incr bit} {
        set soft($bit) [soft_clamp_register $lane sym_$component $bit]
        set soft_d($bit) [[$soft($bit) findITerm D] getNet]
      }
      for {set bit 0} {$bit <= 6} {incr bit} {
        set error($bit) [soft_clamp_register $lane done_error_$component $bit]
        set error_d($bit) [[$error($bit) findITerm D] getNet]
      }
      set place [soft_clamp_place $soft(0)]

      # Soft symbol equal to -128
      set upper [soft_clamp_gate $take_cell sg13g2_nor4_1 $place \
        [list A $soft_d(6) B $soft_d(5) C $soft_d(4) D $soft_d(3)] ${prefix}_upper_zero]
      set lower [soft_clamp_gate $take_cell sg13g2_nor4_1 $place \
        [list A $soft_d(2) B $soft_d(1) C $soft_d(0) D $soft_d(0)] ${prefix}_lower_zero]
      set not_clamp [soft_clamp_gate $take_cell sg13g2_nand4_1 $place \
        [list A $soft_d(7) B $upper C $lower D $soft_d(7)] ${prefix}_not_clamp]
      set clamp [soft_clamp_gate $take_cell sg13g2_inv_1 $place [list A $not_clamp] ${prefix}_clamp]

      # Bit 0 of both, bits 1 to 5 of the error
      set bit0 [soft_clamp_gate $take_cell sg13g2_a21o_1 $place \
        [list A1 $soft_d(0) A2 $soft_d(0) B1 $clamp] ${prefix}_bit0]
      [$soft(0) findITerm D] connect $bit0
      [$error(0) findITerm D] connect $bit0
      lappend touched $soft_d(0) $error_d(0) $bit0
      for {set bit 1} {$bit <= 5} {incr bit} {
        set patched [soft_clamp_gate $take_cell sg13g2_a21o_1 [soft_clamp_place $error($bit)] \
          [list A1 $error_d($bit) A2 $error_d($bit) B1 $clamp] ${prefix}_error$bit]
        [$error($bit) findITerm D] connect $patched
        lappend touched $error_d($bit) $patched
      }

      # Bit 6 of the error
      set place [soft_clamp_place $error(6)]
      set inverted [soft_clamp_gate $take_cell sg13g2_inv_1 $place [list A $error_d(6)] ${prefix}_error6_n]
      set patched [soft_clamp_gate $take_cell sg13g2_nor2_1 $place \
        [list A $inverted B $clamp] ${prefix}_error6]
      [$error(6) findITerm D] connect $patched
      lappend touched $error_d(6) $patched $inverted

      for {set bit 1} {$bit < 8} {incr bit} {
        lappend touched $soft_d($bit)
      }
      lappend touched $upper $lower $not_clamp $clamp
    }
  }
  puts "soft clamp: [llength $::soft_clamp_cells] cells"
  return [lsort -unique $touched]
}
