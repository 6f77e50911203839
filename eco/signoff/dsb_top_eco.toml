# ============================================================================
# dsb_top_eco.toml -- sign-off of the top with the soft clamp ECO
# ============================================================================

include  = "signoff/dsb_top.limits.toml"
# The patched copy of the RTL, bench and cases (make eco-source)
design   = "build/eco/dsb_top.json"
patience = 3

[files]
synth = "build/dsb_top/synth.v"
def   = "build/dsb_top_eco/final.def"
gds   = "build/dsb_top_eco/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dsb_top_func.sdc", "constraints/dsb_top.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/dsb_top_mbist.sdc", "constraints/dsb_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dsb_top_shift.sdc", "constraints/dsb_top.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "dsb_bank"
lef  = "build/dsb_bank_eco/views/dsb_bank.lef"
gds  = "build/dsb_bank_eco/final.gds"
lib  = { slow = "build/dsb_bank_eco/views/dsb_bank_slow.lib", typical = "build/dsb_bank_eco/views/dsb_bank_typ.lib", fast = "build/dsb_bank_eco/views/dsb_bank_fast.lib" }

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------
# TopMetal2 trunk ends on the south and north edges at 1/6, 1/2 and 5/6 of
# the die width, VDD west of VSS
[power]
sources.VDD = [["TopMetal2",  433.21, 25.0], ["TopMetal2", 1359.36, 25.0], ["TopMetal2", 2285.51, 25.0],
               ["TopMetal2",  433.21, 2322.38], ["TopMetal2", 1359.36, 2322.38], ["TopMetal2", 2285.51, 2322.38]]
sources.VSS = [["TopMetal2",  493.21, 25.0], ["TopMetal2", 1419.36, 25.0], ["TopMetal2", 2345.51, 25.0],
               ["TopMetal2",  493.21, 2322.38], ["TopMetal2", 1419.36, 2322.38], ["TopMetal2", 2345.51, 2322.38]]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The TAP controller, its instruction register and tdo take trst_n with no
# release synchronizer, as IEEE 1149.1 allows
[[crossing]]
scheme = "other"
from   = ["trst_n"]
to     = ["u_tap.state", "u_tap.instruction", "u_tap.tdo_register"]
modes  = ["func", "mbist"]
reason = "direct IEEE 1149.1 TAP reset by design (Bluethroat-DSB specification, section 6.2): TMS is high while trst_n rises, so the controller stays in Test-Logic-Reset"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "trst_n"]
modes  = ["func", "mbist"]
reason = "outside reset pins released through synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_counters.acknowledge", "u_mbist.done", "u_tap.counter_request", "u_tap.mbist_start"]
reason = "one-bit controls between clk and tck through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_bank*.bist_fail"]
to     = ["u_tap.fail_copy"]
reason = "fail flags held at the end of a run, copied when the synchronized done rises"

[[crossing]]
scheme = "qualified"
from   = ["u_counters.hold"]
to     = ["u_tap.dr_shift"]
reason = "counter snapshot held until the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axis_tlast"]
reason = "the stream's tlast is ignored, a packet being one word (interface section 2.2)"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan"

# ----------------------------------------------------------------------------
# Release 1.2 layout kept
# ----------------------------------------------------------------------------
# The top's own layout does not change: its DEF is release 1.2's, copied
# (eco/layout.mk), and only the partitions' cells differ, inside their
# abstracts. The comparison starts from release 1.2's final netlist.
[frozen]
start  = "build/dsb_top/final.v"
keep   = ["ports", "netlist", "clock_tree"]
reason = "the top's layout is release 1.2's, with the patched partition merged into its GDS"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# ----------------------------------------------------------------------------
# Committed hand-off views of release 1.3
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "eco/views/dsb_top/dsb_top.lef"
built     = "build/handoff_eco/dsb_top/dsb_top.lef"

[[rebuilt]]
committed = "eco/views/dsb_top/dsb_top_*.lib"
built     = "build/handoff_eco/dsb_top/dsb_top_*.lib"

[[rebuilt]]
committed = "eco/views/dsb_top/dsb_top_*.sdc"
built     = "build/handoff_eco/dsb_top/dsb_top_*.sdc"
