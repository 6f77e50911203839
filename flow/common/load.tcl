# ============================================================================
# load.tcl -- reading, saving and reporting one stage of a block
# ============================================================================

# Cells and technology come from the OpenROAD platform of the kit, whose via
# rules sign-off reads the DEF with. The two-port SRAMs come from the kit.
set ::platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::sram_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set ::build_dir   $::env(BUILD_DIR)
set ::report_dir  $::build_dir/reports
file mkdir $::report_dir

# ----------------------------------------------------------------------------
# Corner names as used in the kit's file names
# ----------------------------------------------------------------------------
array set ::cell_corner {
  slow  slow_1p08V_125C
  typ   typ_1p20V_25C
  fast  fast_1p32V_m40C
}
array set ::sram_corner {
  slow  slow_1p08V_125C
  typ   typ_1p20V_25C
  fast  fast_1p32V_m55C
}

proc read_physical {} {
  read_lef $::platform/lef/sg13g2_tech.lef
  read_lef $::platform/lef/sg13g2_stdcell.lef
  foreach memory $::memories {
    read_lef $::sram_dir/lef/$memory.lef
  }
  foreach lef $::block_lefs {
    read_lef $lef
  }
}

proc read_timing {corner} {
  read_liberty $::platform/lib/sg13g2_stdcell_$::cell_corner($corner).lib
  foreach memory $::memories {
    read_liberty $::sram_dir/lib/${memory}_$::sram_corner($corner).lib
  }
  foreach view $::block_views {
    read_liberty [string map [list CORNER $corner] $view]
  }
}

# A level whose setup.tcl gives ::estimate_capacitance reads the signal
# wires of placement estimates at that many times the platform's
# capacitance, and at each corner further by the corner's capacitance scale
# below, as sign-off reads its extraction. The factor is the level's routed
# nominal extraction over its placement estimate, net by net
# (runs/correlation.rst, section Estimates before routing). Clock wires and
# the layers of global-route estimates keep the platform's values, which
# the clock balance and the margins before routing were measured on.
proc set_parasitics {{corners {}}} {
  source $::platform/setRC.tcl
  if {[info exists ::estimate_capacitance]} {
    scale_signal_estimate $corners
  }
  set_routing_layers -signal $::signal_layers
}

proc scale_signal_estimate {corners} {
  set stream [open $::platform/setRC.tcl]
  set text [read $stream]
  close $stream
  if {![regexp -line {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} \
          $text -> resistance capacitance]} {
    error "no set_wire_rc -signal line in $::platform/setRC.tcl"
  }
  # A session of one corner has no corner of that name
  foreach corner $corners {
    set selector [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set scaled [expr {$capacitance * $::estimate_capacitance * $::capacitance_scale($corner)}]
    set_wire_rc -signal {*}$selector -resistance $resistance -capacitance $scaled
    puts "estimates: signal wires at $scaled pF/um at the $corner corner"
  }
}

# Sign-off extracts once with the kit's nominal rules and scales the
# capacitance by the rules' spread at each corner. The flow does the same
# through a written copy of its extraction. A session holds one reading for
# all its scenes, so repair on routed wires takes the slow one.
array set ::capacitance_scale {
  slow  1.12
  typ   1.00
  fast  0.88
}

# Routed wires are read as sign-off reads them: the open extractor, which
# sign-off runs, takes the DEF of the session with the technology LEF's cut
# resistance and the kit's nominal rules, and the nominal file is scaled to
# the corner. The placer's own extraction read the partition's setup up to
# 0.085 ns better than sign-off over its 1000 worst endpoints, on nets of
# weak drivers whose capacitance it read 2 to 6% lower (runs/correlation.rst,
# run C2). The session's cut layers are set to the LEF's resistance as well,
# for the estimates of nets that a repair changes; placement and global
# route keep the platform's, which their margins were set with.
# The files go to a folder of the session's own, so that views written
# beside a stage use other files.
set ::extraction_dir $::build_dir/extraction

proc extract_routed {{corner slow}} {
  foreach {layer resistance} {Via1 0.020 Via2 0.020 Via3 0.020 Via4 0.020 TopVia1 0.004 TopVia2 0.0022} {
    set_layer_rc -via $layer -resistance $resistance
  }
  file mkdir $::extraction_dir
  set layout  $::extraction_dir/layout_$corner.def
  set nominal $::extraction_dir/nominal_$corner.spef
  set log     $::extraction_dir/$corner.log
  file delete $nominal
  write_def $layout
  if {[catch {exec env BLOCK=$::design EXTRACT_DEF=$layout EXTRACT_SPEF=$nominal \
                {*}$::env(EXTRACTOR) $::env(FLOW_DIR)/common/extract.tcl >& $log} failure]} {
    error "extraction of $layout failed, see $log: $failure"
  }
  if {![file readable $nominal]} {
    error "extraction wrote no $nominal, see $log"
  }
  set stream [open $nominal]
  set text [read $stream]
  close $stream
  if {![regsub -line {^\*C_UNIT\s+1\s+PF} $text "*C_UNIT $::capacitance_scale($corner) PF" text]} {
    error "no *C_UNIT 1 PF line in $nominal"
  }
  set scaled $::extraction_dir/$corner.spef
  set stream [open $scaled w]
  puts -nonewline $stream $text
  close $stream
  read_spef $scaled
}

# ----------------------------------------------------------------------------
# Stage input and output
# ----------------------------------------------------------------------------
proc open_stage {stage {corner slow}} {
  read_physical
  read_timing $corner
  read_db $::build_dir/$stage.odb
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  if {$stage in {clock eco}} {
    set_propagated_clock [all_clocks]
  }
  set_parasitics $corner
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------
proc instance_area {filter} {
  set area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set is_block [expr {[$master getType] eq "BLOCK"}]
    if {($filter eq "macros") != $is_block} {
      continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr count
  }
  return [list $count $area]
}

proc report_stage {stage} {
  set path $::report_dir/$stage.rpt
  lassign [instance_area cells] cell_count cell_area
  lassign [instance_area macros] macro_count macro_area
  set flops [llength [get_cells -hierarchical -filter "is_sequential==true"]]
  set stream [open $path w]
  puts $stream [format "%-24s %s" "stage" $stage]
  puts $stream [format "%-24s %d" "standard cells" $cell_count]
  puts $stream [format "%-24s %d" "sequential cells" $flops]
  puts $stream [format "%-24s %.1f" "standard cell area um2" $cell_area]
  puts $stream [format "%-24s %d" "macros" $macro_count]
  puts $stream [format "%-24s %.1f" "macro area um2" $macro_area]
  puts $stream [format "%-24s %.3f" "setup wns ns" [worst_slack -max]]
  puts $stream [format "%-24s %.3f" "setup tns ns" [total_negative_slack -max]]
  close $stream
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::report_dir/$stage.setup.rpt
  set macro_names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macro_names [$inst getName]
    }
  }
  if {$macro_names ne ""} {
    set macro_outputs [get_pins -of_objects [get_cells $macro_names] -filter "direction==output"]
    report_checks -path_delay max -through $macro_outputs > $::report_dir/$stage.macro_paths.rpt
  }
  puts [exec cat $path]
}

# ----------------------------------------------------------------------------
# Scenes: every mode at the slow and fast corner
# ----------------------------------------------------------------------------
# The mode files are build/<block>/<mode>.sdc, each joined from the mode's
# settings and the block's constraints.
set ::timing_corners {slow fast}
set ::modes          {func mbist shift}
if {[info exists ::env(MODES)]} {
  set ::modes $::env(MODES)
}

proc corner_libraries {corner} {
  set libraries [list $::platform/lib/sg13g2_stdcell_$::cell_corner($corner).lib]
  foreach memory $::memories {
    lappend libraries $::sram_dir/lib/${memory}_$::sram_corner($corner).lib
  }
  foreach view $::block_views {
    lappend libraries [string map [list CORNER $corner] $view]
  }
  return $libraries
}

# Constraints are read again once the tree is built, as the port budgets
# then count from its mean arrival
proc read_modes {} {
  foreach mode $::modes {
    read_sdc -mode $mode $::build_dir/$mode.sdc
  }
  foreach mode $::modes {
    set_mode $mode
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $::modes 0]
}

proc open_stage_scenes {stage} {
  read_physical
  define_corners {*}$::timing_corners
  foreach corner $::timing_corners {
    foreach library [corner_libraries $corner] {
      read_liberty -corner $corner $library
    }
  }
  read_db $::build_dir/$stage.odb
  read_modes
  # The place-and-route tool's own settings for its repairs, kept with
  # its commands (tools/)
  source $::env(PNR_SETTINGS)
  foreach mode $::modes {
    foreach corner $::timing_corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
  }
  set_parasitics $::timing_corners
}

proc report_scenes {stage} {
  set stream [open $::report_dir/$stage.scenes.rpt w]
  puts $stream [format "%-14s %10s %12s %10s %12s" scene "setup wns" "setup tns" "hold wns" "hold tns"]
  foreach mode $::modes {
    foreach corner $::timing_corners {
      set scene ${mode}_$corner
      puts $stream [format "%-14s %10.3f %12.3f %10.3f %12.3f" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
  }
  close $stream
  puts [exec cat $::report_dir/$stage.scenes.rpt]
}
