# ============================================================================
# dsb_top_shift.sdc -- top-level scan shift mode settings
# ============================================================================

# Scan shift at 25 MHz on the core clock pin
set clk_period 40.0
set test_clock clk

# Test mode: resets held inactive, the TAP clocked from clk
set_case_analysis 1 [get_ports test_mode]
