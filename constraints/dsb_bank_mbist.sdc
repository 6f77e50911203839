# ============================================================================
# dsb_bank_mbist.sdc -- partition memory BIST mode settings
# ============================================================================

set clk_period 7.6294

# Scan and test clocking off
set_case_analysis 0 [get_ports test_mode]
# Scan shift off
set_case_analysis 0 [get_ports scan_en]

# BIST enable register, found as the driver of the macros' BIST enables
set bist_enable_net [get_nets -of_objects [get_pins -hierarchical */A_BIST_EN]]
set_case_analysis 1 [get_pins -of_objects $bist_enable_net -filter "direction == output"]
