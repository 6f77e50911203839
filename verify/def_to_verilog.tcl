# ============================================================================
# def_to_verilog.tcl -- netlist of a placed layout for simulation
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
write_verilog $::env(OUT_FILE)
