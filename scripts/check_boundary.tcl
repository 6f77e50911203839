# ============================================================================
# check_boundary.tcl -- partition pins against their port budget model
# ============================================================================

set mode          $::env(MODE)
set corner        $::env(CORNER)
set result        $::env(RESULT_FILE)
set judged        $::env(JUDGED)
set reference     $::env(BUDGET_REFERENCE)

proc give_up {text} {
  puts "FAIL  boundary $::mode $::corner: $text"
  exit 1
}

foreach name {TOP_NETLIST BANK_NETLIST TOP_SPEF BANK_SPEF} {
  if {![file readable $::env($name)]} {
    give_up "missing $::env($name)"
  }
}
foreach file [concat $::env(LIB_FILES) $::env(TOP_SDC_FILES) $::env(BANK_SDC_FILES)] {
  if {![file readable $file]} {
    give_up "missing $file"
  }
}
if {$reference ni {register clock_pin}} {
  give_up "BUDGET_REFERENCE is '$reference', not register or clock_pin"
}
foreach check $judged {
  if {$check ni {transition load timing}} {
    give_up "unknown check '$check' in JUDGED"
  }
}

proc number {value what} {
  if {![string is double -strict $value]} {
    give_up "no number for $what: '$value'"
  }
  return $value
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

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)

set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
set bank_spef [spef_for_reader $::env(BANK_SPEF) bank]

# ----------------------------------------------------------------------------
# Budget model of the partition
# ----------------------------------------------------------------------------
# The partition alone under its own constraints, as it was closed. Its port
# budgets are taken from the constraints as the timer writes them back, one
# port to a line. With the tree built, each budget counts from the clock at
# a reference register of mean arrival, which the written copy names.
link_design dsb_bank
read_spef $bank_spef
set ::clock_tree_built 1
foreach sdc $::env(BANK_SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set model_sdc [file rootname $result].bank.sdc
write_sdc $model_sdc
set stream [open $model_sdc]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream

set ports_of {\[get_ports (?:\{([^\}]*)\}|([^\]\s]+))\]}
set period ""
set uncertainty 0.0
foreach line [split $text \n] {
  if {[regexp {^create_clock .*-period (\S+) } $line -> value]} {
    set period [number $value "the partition clock period"]
  } elseif {[regexp {^set_clock_uncertainty -setup (\S+) } $line -> value]} {
    set uncertainty [number $value "the setup uncertainty"]
  } elseif {[regexp "^set_(input|output)_delay (\\S+) .*$ports_of" $line -> side value list one]} {
    if {[string match "* -min *" $line] && ![string match "* -max *" $line]} {
      continue
    }
    foreach port [concat $list $one] {
      set budget($port) [number $value "the $side delay of $port"]
      set reference_pin($port) clk
      if {[regexp {\-reference_pin \[get_pins (?:\{([^\}]*)\}|(\S+))\]} $line -> braced bare]} {
        set reference_pin($port) $braced$bare
      }
    }
  } elseif {[regexp "^set_driving_cell .*-lib_cell (\\S+) -pin \\{?(\\w+)\\}? .*$ports_of" $line -> cell pin list one]} {
    foreach port [concat $list $one] {
      set model_driver($port) [list $cell $pin]
    }
  } elseif {[regexp "^set_load -pin_load (\\S+) $ports_of" $line -> value list one]} {
    foreach port [concat $list $one] {
      set load_limit($port) [number $value "the load on $port"]
    }
  }
}
if {$period eq ""} {
  give_up "no clock period in the partition constraints"
}

set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction($name) [get_property $port direction]
  if {$direction($name) eq "input" && ![info exists model_driver($name)]} {
    give_up "input $name has no driving cell in the partition constraints"
  }
  if {$direction($name) eq "output" && ![info exists load_limit($name)]} {
    give_up "output $name has no load in the partition constraints"
  }
  # An input is judged at the partition's own cells on its net, where the
  # partition's timing takes the transition, not at the port: behind a
  # long wire inside the partition the two can differ twofold.
  set model_slew($name) [number [get_property $port slew_max] "the model transition at $name"]
  set leaves($name) {}
  if {$direction($name) eq "input"} {
    foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $name]] {
      if {[get_property $leaf direction] ne "input"} {
        continue
      }
      lappend leaves($name) [get_full_name $leaf]
      set model_slew($name) [expr {max($model_slew($name),
        [number [get_property $leaf slew_max] "the model transition at [get_full_name $leaf]"])}]
    }
    if {[llength $leaves($name)] == 0} {
      give_up "input $name drives no cell inside the partition"
    }
  }
  lappend ports $name
}
if {[llength $ports] == 0} {
  give_up "no ports on dsb_bank"
}

# ----------------------------------------------------------------------------
# Top side of each partition pin
# ----------------------------------------------------------------------------
# The top's parasitics are read first, so that the wire on a boundary net
# is the top's own. The partitions' parasitics join it further down.
link_design dsb_top
set banks [get_cells -filter "ref_name == dsb_bank" *]
if {[llength $banks] != 4} {
  give_up "[llength $banks] dsb_bank instances, expected 4"
}
read_spef [spef_for_reader $::env(TOP_SPEF) top]

proc capacitance {text what} {
  if {![regexp {^([0-9.eE+]+)(?:-([0-9.eE+]+))?$} $text -> low high]} {
    give_up "no capacitance for $what: '$text'"
  }
  if {$high eq ""} {
    return [number $low $what]
  }
  return [expr {max([number $low $what], [number $high $what])}]
}

# Driver cell and pin, and the load outside the partition, of a net
proc net_connections {net inside} {
  with_output_to_variable text [list report_net -connections -digits 6 $net]
  set section ""
  set total ""
  set driver ""
  set outside ""
  foreach line [split $text \n] {
    if {[regexp {^\s*$} $line] || [regexp {^Net } $line]
        || [regexp {^ (Pin|Wire) capacitance|^ Number of} $line]} {
      continue
    } elseif {[regexp {^ Total capacitance: (\S+)$} $line -> value]} {
      set total [capacitance $value "net [get_full_name $net]"]
      set outside $total
    } elseif {[regexp {^(Driver|Load|Hierarchical) pins$} $line -> section]} {
      continue
    } elseif {$section eq "Driver" && [regexp {^ (\S+) output \((\S+)\)$} $line -> pin cell]} {
      set driver [list $pin $cell]
    } elseif {$section eq "Driver" && [regexp {^ (\S+) input port$} $line -> pin]} {
      set driver [list $pin port]
    } elseif {$section eq "Load" && [regexp {^ (\S+) .* (\S+)$} $line -> pin value]} {
      if {[string first $inside/ $pin] == 0} {
        set outside [expr {$outside - [capacitance $value "pin $pin"]}]
      }
    } elseif {$section ne "Hierarchical"} {
      give_up "unparsed line in the connections of [get_full_name $net]: '$line'"
    }
  }
  if {$total eq "" || $driver eq ""} {
    give_up "no driver or capacitance found for net [get_full_name $net]"
  }
  return [list $driver $outside]
}

set pins {}
foreach bank $banks {
  set inside [get_full_name $bank]
  foreach pin [get_pins -of_objects $bank] {
    set port [get_property $pin name]
    if {![info exists direction($port)]} {
      give_up "$inside/$port is no port of the partition netlist"
    }
    set name $inside/$port
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      give_up "$name is not connected at the top"
    }
    lassign [net_connections $net $inside] driver($name) top_load($name)
    set bank_of($name) $inside
    set port_of($name) $port
    set pin_of($name) $pin
    lappend pins $name
  }
}
if {[llength $pins] == 0} {
  give_up "no partition pins found"
}

# ----------------------------------------------------------------------------
# Flat timing of the mode
# ----------------------------------------------------------------------------
foreach bank $banks {
  read_spef -path [get_full_name $bank] $bank_spef
}
foreach sdc $::env(TOP_SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Latest arrival (late) or earliest required time (setup) launched by clk,
# empty where clk times nothing through the pin
# The timer reports a partition pin through the one leaf pin behind it. An
# antenna diode beside that leaf makes two, which the timer refuses: the
# arrival is then the latest at the leaf loads inside the partition, and
# the required time the earliest at the leaf loads outside it.
proc leaf_loads {pin side} {
  set name [get_full_name $pin]
  if {$side eq "inside"} {
    set nets [get_nets -quiet $name]
  } else {
    set nets [get_nets -quiet -of_objects $pin]
  }
  set loads {}
  foreach net $nets {
    foreach leaf [get_pins -quiet -of_objects $net] {
      if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq "input"} {
        lappend loads $leaf
      }
    }
  }
  if {[llength $loads] == 0} {
    give_up "no leaf load $side the partition at $name"
  }
  return $loads
}

proc clk_time {command pin} {
  if {[catch {with_output_to_variable text [list $command -digits 6 $pin]} failure]} {
    if {![string match *STA-0130* $failure]} {
      give_up "$command at [get_full_name $pin]: $failure"
    }
    set side [expr {$command eq "report_arrival" ? "inside" : "outside"}]
    set times {}
    foreach leaf [leaf_loads $pin $side] {
      set value [clk_time $command $leaf]
      if {$value ne ""} {
        lappend times $value
      }
    }
    if {$times eq ""} {
      return ""
    }
    if {$command eq "report_arrival"} {
      return [tcl::mathfunc::max {*}$times]
    }
    return [tcl::mathfunc::min {*}$times]
  }
  set found {}
  foreach line [split [string trim $text] \n] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^\((\S+) [\^v]\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock rise_early rise_late fall_early fall_late]} {
      give_up "unparsed line of $command at $pin: '$line'"
    }
    if {$clock ne "clk"} {
      continue
    }
    foreach value [list $rise_late $fall_late] {
      if {$value eq "---" || [string match *INF $value]} {
        continue
      }
      lappend found [number $value "$command at $pin"]
    }
  }
  if {$found eq ""} {
    return ""
  }
  if {$command eq "report_arrival"} {
    return [tcl::mathfunc::max {*}$found]
  }
  return [tcl::mathfunc::min {*}$found]
}

# Rising clk at a pin, midway between early and late as the partition's
# reference arrival is taken
proc clock_at {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    give_up "no pin $name for the clock reference"
  }
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
    give_up "no clk arrival at $pin"
  }
  return [expr {([number $early "clk at $pin"] + [number $late "clk at $pin"]) / 2.0}]
}

# The budget counts from the partition's reference register as its
# constraints do, or, where BUDGET_REFERENCE asks, from its clock pin
foreach name $pins {
  set port $port_of($name)
  if {![info exists budget($port)]} {
    continue
  }
  set clock_reference [expr {$reference eq "register" ? $reference_pin($port) : "clk"}]
  set key $bank_of($name)/$clock_reference
  if {![info exists clock_time($key)]} {
    set clock_time($key) [clock_at $key]
  }
  set clock_of($name) $clock_time($key)
}

# Drive resistance of a library output pin
proc drive_of {cell pin} {
  set library_pin [get_lib_pins -quiet */$cell/$pin]
  if {$library_pin eq ""} {
    give_up "no library pin $cell/$pin"
  }
  return [number [get_property [lindex $library_pin 0] drive_resistance] "the drive of $cell/$pin"]
}

# ----------------------------------------------------------------------------
# Pins against the model
# ----------------------------------------------------------------------------
# Inputs use up to their input delay after clk at the reference. Outputs
# leave the top their output delay before the next clk there, and the
# uncertainty taken on the top's capture is given back because the
# partition already took it.
set rows {}
foreach name $pins {
  set port $port_of($name)
  set pin $pin_of($name)
  set slew [number [get_property $pin slew_max] "the transition at $name"]
  if {$direction($port) eq "input"} {
    set bank $bank_of($name)
    foreach leaf $leaves($port) {
      set leaf_pin [get_pins -quiet $bank/$leaf]
      if {[llength $leaf_pin] != 1} {
        give_up "no pin $bank/$leaf behind $name"
      }
      set slew [expr {max($slew, [number [get_property $leaf_pin slew_max] "the transition at $bank/$leaf"])}]
    }
  }
  lassign $driver($name) driver_pin driver_cell
  set weak 0
  if {$direction($port) eq "input" && $driver_cell ne "port"} {
    lassign $model_driver($port) model_cell model_pin
    set weak [expr {[drive_of $driver_cell [file tail $driver_pin]] > [drive_of $model_cell $model_pin]}]
  }

  set used ""
  if {[info exists budget($port)]} {
    if {$direction($port) eq "input"} {
      set arrival [clk_time report_arrival $pin]
      if {$arrival ne ""} {
        set used [expr {$arrival - $clock_of($name)}]
      }
    } else {
      set required [clk_time report_required $pin]
      if {$required ne ""} {
        set used [expr {$period - $uncertainty - ($required - $clock_of($name))}]
      }
    }
  }

  set causes {}
  set worst 0.0
  if {"transition" in $judged} {
    set ratio [expr {$slew / max($model_slew($port), 1e-6)}]
    set worst [expr {max($worst, $ratio)}]
    if {$slew > $model_slew($port)} {
      if {$weak} {
        lappend causes "weak driver"
      } elseif {$direction($port) eq "input"} {
        lappend causes "long wire"
      } elseif {$top_load($name) > $load_limit($port)} {
        lappend causes "load"
      } else {
        lappend causes "long wire"
      }
    }
  }
  if {"load" in $judged && $direction($port) eq "output"} {
    set worst [expr {max($worst, $top_load($name) / $load_limit($port))}]
    if {$top_load($name) > $load_limit($port) && "load" ni $causes} {
      lappend causes "load"
    }
  }
  if {"timing" in $judged && $used ne "" && $budget($port) > 0} {
    set worst [expr {max($worst, $used / $budget($port))}]
    if {$used > $budget($port)} {
      lappend causes "late"
    }
  }

  set limit_text -
  if {$direction($port) eq "output"} {
    set limit_text [format %.1f [expr {$load_limit($port) * 1000}]]
  }
  set used_text -
  if {$used ne ""} {
    set used_text [format %.3f $used]
  }
  set budget_text -
  if {[info exists budget($port)]} {
    set budget_text [format %.3f $budget($port)]
  }
  lappend rows [list $worst $name [string range $direction($port) 0 2] $driver_cell \
    [format %.3f $slew] [format %.3f $model_slew($port)] \
    [format %.1f [expr {$top_load($name) * 1000}]] $limit_text $used_text $budget_text \
    [format %.2f $worst] $causes]
}

# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------
set rows [lsort -real -decreasing -index 0 [lsort -index 1 $rows]]
set heading [format "%-26s %-3s %-22s %8s %8s %8s %7s %8s %8s %6s  %s" \
  pin dir driver "tran ns" "model ns" "load fF" "max fF" "used ns" "budget" "ratio" causes]
set stream [open $result w]
puts $stream "# boundary $mode $corner, judged: $judged, clk period $period ns, setup uncertainty $uncertainty ns"
puts $stream "# used: arrival after clk at the $reference reference (inputs), top share before the next edge there (outputs)"
foreach key [lsort [array names clock_time]] {
  puts $stream [format "# clk at %s: %.3f ns" $key $clock_time($key)]
}
puts $stream $heading
puts $heading
set failing {}
foreach row $rows {
  lassign $row worst name direction_text driver_cell slew model load limit used budget_text ratio causes
  set line [format "%-26s %-3s %-22s %8s %8s %8s %7s %8s %8s %6s  %s" \
    $name $direction_text $driver_cell $slew $model $load $limit $used $budget_text $ratio [join $causes ,]]
  puts $stream $line
  puts $line
  if {[llength $causes] > 0} {
    lappend failing $row
  }
}
close $stream

set summary {}
foreach cause {"weak driver" "long wire" "load" "late"} {
  set count 0
  foreach row $failing {
    if {$cause in [lindex $row end]} {
      incr count
    }
  }
  if {$count > 0} {
    lappend summary "$cause $count"
  }
}
set pin_count [llength $pins]
if {[llength $failing] > 0} {
  lassign [lindex $failing 0] worst name
  puts "FAIL  boundary $mode $corner: [llength $failing] of $pin_count pins on [llength $banks] partitions outside the budget model ([join $summary {, }]), worst $name at [format %.2f $worst] times its limit, table in $result"
  exit 1
}
puts "PASS  boundary $mode $corner: $pin_count pins on [llength $banks] partitions within the budget model ($judged), worst [lindex $rows 0 1] at [format %.2f [lindex $rows 0 0]] times its limit, table in $result"
