# ============================================================================
# flat_timing.tcl -- flat timing of the top with its partitions
# ============================================================================

set mode          $::env(MODE)
set corner        $::env(CORNER)
set result        $::env(RESULT_FILE)

# Clock budgets at the slow corner. Shift runs at 40 ns with the TAP on clk
# behind the test clock mux, so its tree is reported but not held to them.
set max_insertion 5.1
set max_skew      0.7
set budget_modes  {func mbist}
set macro_masters RM_IHPSG13_*

proc give_up {text} {
  puts "FAIL  flat-timing $::mode $::corner: $text"
  exit 1
}

foreach name {TOP_NETLIST BANK_NETLIST TOP_SPEF BANK_SPEF} {
  if {![file readable $::env($name)]} {
    give_up "missing $::env($name)"
  }
}
foreach file [concat $::env(LIB_FILES) $::env(SDC_FILES)] {
  if {![file readable $file]} {
    give_up "missing $file"
  }
}

# ----------------------------------------------------------------------------
# Netlists, libraries and parasitics
# ----------------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dsb_top

set banks [get_cells -filter "ref_name == dsb_bank" *]
if {[llength $banks] != 4} {
  give_up "[llength $banks] dsb_bank instances, expected 4"
}

# Where a name holds a slash, sign-off writes the file with the '|' divider,
# which the timer can't be switched to here. Such a file is read through a
# copy that escapes each slash and takes '/' as its divider.
proc spef_for_reader {path label} {
  set stream [open $path]
  set head [read $stream 4096]
  close $stream
  if {![regexp -line {^\*DIVIDER\s+\|} $head]} {
    return $path
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  set cut [string first "\n*NAME_MAP" $text]
  if {$cut < 0} {
    set cut [string first "\n*D_NET" $text]
  }
  set header [regsub -line {^\*DIVIDER\s+\|} [string range $text 0 $cut] {*DIVIDER /}]
  set body [string map [list / \\/ | /] [string range $text [expr {$cut + 1}] end]]
  set copy [file rootname $::result].$label.spef
  set stream [open $copy w]
  puts -nonewline $stream $header$body
  close $stream
  return $copy
}

read_spef [spef_for_reader $::env(TOP_SPEF) top]
set bank_spef [spef_for_reader $::env(BANK_SPEF) bank]
foreach bank $banks {
  read_spef -path [get_full_name $bank] $bank_spef
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
# Port budgets against the top's own registers, as the top's sign-off reads
# them (top_reference.tcl)
source [file join [file dirname [info script]] top_reference.tcl]
set references 0
foreach sdc $::env(SDC_FILES) {
  incr references [read_sdc_top_reference $sdc [file rootname $result].[file tail $sdc]]
}
if {$references == 0} {
  give_up "no port budget against the mean clock arrival in $::env(SDC_FILES)"
}
set_propagated_clock [all_clocks]
foreach clock [lsort [array names ::top_reference]] {
  lassign $::top_reference($clock) name time mean count
  puts [format "flat-timing %s %s: %s budgets against %s, %.3f ns, mean of %d top registers %.3f ns" \
    $mode $corner $clock $name $time $count $mean]
}

# The partitions' own mbist file holds every macro's BIST enable at 1, which
# the top's file can't reach inside them, so it is set here as well
if {$mode eq "mbist"} {
  set bist_enable_nets [get_nets -of_objects [get_pins -hierarchical */A_BIST_EN]]
  if {[llength $bist_enable_nets] == 0} {
    give_up "no macro BIST enable found"
  }
  set_case_analysis 1 [get_pins -of_objects $bist_enable_nets -filter "direction == output"]
}

# Inputs of a gate that carry one signal are timed one by one, as sign-off
# times each partition
if {![info exists ::env(TIMER_SETUP)]} {
  give_up "TIMER_SETUP is not set"
}
eval $::env(TIMER_SETUP)

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
set failed {}
if {$setup_wns < 0} {
  lappend failed "setup"
}
if {$hold_wns < 0} {
  lappend failed "hold"
}
set line [format "setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $setup_wns $setup_tns $hold_wns $hold_tns]

# The worst hold path to each output port group, with each pin's arrival,
# slew, load and net, for tracing against the top's own reading
report_checks -path_delay min -to [all_outputs] -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins nets} -digits 3 > [file rootname $result].ports_hold.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > [file rootname $result].setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > [file rootname $result].hold.rpt

# ----------------------------------------------------------------------------
# Insertion delay and skew of clk
# ----------------------------------------------------------------------------
# Every register and macro clock pin of clk, partition registers included.
# The arrival is the late rising one, as the timer prints it for the pin.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {[regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late] && [string is double -strict $late]} {
    return $late
  }
  return ""
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

proc spread {values} {
  set sorted [lsort -real $values]
  return [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

# Pins are split as the clock budget is: registers of the top, registers of
# the partitions, and SRAM clock pins, which are taken earlier on purpose
set arrivals [dict create top {} bank {} sram {}]
set pins [all_registers -clock [get_clocks clk] -clock_pins]
set count 0
foreach pin $pins {
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} {
    continue
  }
  set name [get_full_name $pin]
  if {[string match $::macro_masters [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict lappend arrivals sram $arrival
  } elseif {[string match u_bank* $name]} {
    dict lappend arrivals bank $arrival
  } else {
    dict lappend arrivals top $arrival
  }
  if {$count == 0 || $arrival > $insertion} {
    set insertion $arrival
    set latest_pin $name
  }
  if {$count == 0 || $arrival < $earliest} {
    set earliest $arrival
    set earliest_pin $name
  }
  incr count
}
foreach group {top bank sram} {
  if {[llength [dict get $arrivals $group]] == 0} {
    give_up "no clock arrival found at any $group clk pin of [llength $pins]"
  }
}
set unclocked [expr {[llength $pins] - $count}]
set skew [expr {$insertion - $earliest}]
set flops [concat [dict get $arrivals top] [dict get $arrivals bank]]
set split [format "flop spread %.3f (top %.3f, partitions %.3f), between levels %.3f, SRAM advance %.3f" \
  [spread $flops] [spread [dict get $arrivals top]] [spread [dict get $arrivals bank]] \
  [expr {[median [dict get $arrivals top]] - [median [dict get $arrivals bank]]}] \
  [expr {[median $flops] - [median [dict get $arrivals sram]]}]]

# Budgets hold at the slow corner in func and mbist
set judged [expr {$mode in $budget_modes && [string match slow* $corner]}]
if {$judged && $insertion > $max_insertion} {
  lappend failed "insertion"
}
if {$judged && $skew > $max_skew} {
  lappend failed "skew"
}
append line [format ", clk insertion %.3f ns (at most %.1f, %s), skew %.3f ns (at most %.1f, %s to %s; %s) over %d pins, %d with clk stopped%s" \
  $insertion $max_insertion $latest_pin $skew $max_skew $earliest_pin $latest_pin $split $count $unclocked \
  [expr {$judged ? "" : ", not judged here"}]]

set stream [open $result w]
puts $stream [list $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $insertion $skew]
close $stream

if {[llength $failed] > 0} {
  puts "FAIL  flat-timing $mode $corner: $line; failing [join $failed {, }]"
  exit 1
}
puts "PASS  flat-timing $mode $corner: $line"
