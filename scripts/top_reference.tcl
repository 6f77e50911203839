# ============================================================================
# top_reference.tcl -- port budgets of a flat run against the top's registers
# ============================================================================
# The top's constraints give every port budget against the register whose
# clock arrival lies nearest the mean arrival of the layout's registers.
# Sign-off of the top times the partitions by their views, so that mean is
# the one of the top's own registers. A flat run sees the partitions'
# registers too, about nine times as many, and the same words then pick a
# partition register: at the fast corner of runs B9 and T26, a BIST capture
# register of u_bank1 at 1.599 ns in place of the top's u_merge.push_data[7]
# at 1.454 ns, which took 0.117 ns from every output port's hold
# (runs/own_checks.rst, flat hold at the output ports). A flat run
# therefore reads the top's constraints with
# each such reference taken from the top's own registers, by the same rule:
# the midpoint of the early and late rising arrival, the register nearest
# the mean, ties broken by name. Clock gates and macros are no registers
# here, as there.

# Clock pins of the top's own edge-triggered registers of a clock, without
# the partitions' (below a hierarchical instance) and without clock gates
proc top_register_clock_pins {clock} {
  set found {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string first / [get_full_name $cell]] >= 0} {
      continue
    }
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend found $pin
    }
  }
  return $found
}

# Midpoint of the early and late rising arrival of a clock at a pin, or ""
proc top_rising_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
      && [string is double -strict $early] && [string is double -strict $late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# The words '-clock CLOCK -reference_pin PIN' for the top's register nearest
# the mean; the chosen pin and the mean are kept for the run's report
proc top_mean_arrival {clock} {
  set_propagated_clock [get_clocks $clock]
  set times {}
  foreach pin [top_register_clock_pins $clock] {
    set time [top_rising_arrival $clock $pin]
    if {$time ne ""} {
      lappend times [list [get_full_name $pin] $time $pin]
    }
  }
  if {[llength $times] == 0} {
    error "top_mean_arrival: no register of the top is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $times {lindex $entry 1}]] / [llength $times]}]
  set ranked [lmap entry $times {list [expr {abs([lindex $entry 1] - $mean)}] {*}$entry}]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name time pin
  set ::top_reference($clock) [list $name $time $mean [llength $times]]
  return [list -clock [get_name [get_clocks $clock]] -reference_pin $pin]
}

# Reads an SDC through a copy in which every at_mean_arrival is
# top_mean_arrival, and returns how many it replaced
proc read_sdc_top_reference {sdc copy} {
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  set count [regsub -all {\mat_mean_arrival\M} $text top_mean_arrival text]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  read_sdc $copy
  return $count
}
