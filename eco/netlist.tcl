# ============================================================================
# netlist.tcl -- soft clamp patch on the synthesized partition netlist
# ============================================================================

source $::env(FLOW_DIR)/dsb_bank/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl
source $::env(ECO_DIR)/soft_clamp.tcl

read_physical
read_timing slow
read_verilog $::env(NETLIST)
link_design $::design

# New cells, named apart from the spares
set ::new_cells 0
proc new_cell {master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "soft clamp: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master eco_clamp_cell_$::new_cells]
  incr ::new_cells
  return $inst
}

soft_clamp_patch new_cell
write_verilog $::env(OUT_NETLIST)
puts "netlist: $::new_cells cells added, written to $::env(OUT_NETLIST)"
