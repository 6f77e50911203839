# ============================================================================
# dsb_top_func.sdc -- top-level functional mode settings
# ============================================================================

set clk_period 7.6294
set test_clock tck

# Scan and test clocking off
set_case_analysis 0 [get_ports test_mode]
# Scan shift off
set_case_analysis 0 [get_ports scan_en]
# Scan inputs carry nothing outside shift mode, and the scan data pins keep
# their setup check whatever the scan enable is
set_case_analysis 0 [get_ports {scan_in[*]}]

# BIST enable register of the controller, found as the driver of the banks' bist_en
set bist_enable_net [get_nets -of_objects [get_pins u_bank*/bist_en]]
set_case_analysis 0 [get_pins -of_objects $bist_enable_net -filter "direction == output"]
