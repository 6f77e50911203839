# ============================================================================
# pdn.tcl -- dsb_bank power grid
# ============================================================================

source $::env(FLOW_DIR)/dsb_bank/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl

open_stage floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
# VDDARRAY! of the SRAMs joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid: Metal1 rails, Metal5 and TopMetal1 straps
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $::grid_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach strap $::core_straps {
  lassign $strap layer width pitch offset spacing
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -spacing $spacing \
    -starts_with GROUND -extend_to_boundary
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid: Metal5 across the Metal4 supply pins
# ----------------------------------------------------------------------------
# The core's TopMetal1 straps run on over the SRAMs and pick these up
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
foreach strap $::sram_straps {
  lassign $strap layer width pitch offset
  add_pdn_stripe -grid sram -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage pdn
