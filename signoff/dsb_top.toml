# ============================================================================
# dsb_top.toml -- sign-off configuration of the Bluethroat-DSB top level
# ============================================================================

include  = "signoff/dsb_top.limits.toml"
design   = "designs/dsb_top.json"
patience = 3

[files]
synth = "build/dsb_top/synth.v"
def   = "build/dsb_top/final.def"
gds   = "build/dsb_top/final.gds"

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
lef  = "build/dsb_bank/views/dsb_bank.lef"
gds  = "build/dsb_bank/final.gds"
lib  = { slow = "build/dsb_bank/views/dsb_bank_slow.lib", typical = "build/dsb_bank/views/dsb_bank_typ.lib", fast = "build/dsb_bank/views/dsb_bank_fast.lib" }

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
from   = ["u_mbist.fail"]
to     = ["u_tap.fail_copy"]
reason = "fail flags held from the end of a run until the next run or trst_n, rst_n aside, copied when the synchronized done rises"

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
# Planted faults of the own checks
# ----------------------------------------------------------------------------
[[fault]]
patch   = "tests/faults/reset_flags_unreset.patch"
command = "make check-reset"
says    = "check-reset FAIL"

[[fault]]
patch   = "tests/faults/lanes1_user_limit.patch"
command = "make sim-lanes1"
says    = "sim-lanes1 FAIL"

[[fault]]
patch   = "tests/faults/mbist_history_flags_swapped.patch"
command = "make sim-mbist-fault"
says    = "sim-mbist-fault FAIL"

[[fault]]
name    = "utilization_cells_grown"
build   = "python3 tests/faults/utilization_cells_grown.py"
command = "make check-utilization"
says    = "FAIL  utilization dsb_bank"
needs   = ["build/dsb_bank/placed.def", "build/dsb_top/placed.def", "build/dsb_bank/views/dsb_bank.lef"]

[[fault]]
name    = "mbist_netlist_expect_tied"
build   = "sh tests/faults/mbist_netlist_expect_tied.sh"
command = "make mbist-netlist"
says    = "mbist-netlist (final) FAIL"
needs   = ["build/dsb_bank/final.v", "build/dsb_top/final.v"]

[[fault]]
name    = "scan_order_short"
build   = "sh tests/faults/scan_order_short.sh"
command = "make scan-shift"
says    = "scan-shift (final) FAIL"
needs   = ["build/dsb_bank/final.v", "build/dsb_top/final.v",
           "build/dsb_bank/scan_chains.txt", "build/dsb_top/scan_chains.txt"]

# The constraint reaches the flow check through the block's mode files, which
# are remade from it. Only the partition is checked, the fault being its own.
[[fault]]
patch   = "tests/faults/flow_check_unmatched_port.patch"
build   = "make build/dsb_bank/func.sdc build/dsb_bank/mbist.sdc build/dsb_bank/shift.sdc"
command = "make flow-check FLOW_CHECK_BLOCKS=dsb_bank THREADS=2"
says    = "FAIL     dsb_bank:constraints/func"
needs   = ["build/dsb_bank/final.odb", "build/dsb_bank/*.log", "build/dsb_bank/reports/*"]

[[fault]]
name    = "trunk_single_width"
build   = "python3 tests/faults/trunk_single_width.py"
command = "make trunk-check"
says    = "FAIL  trunk-check"
needs   = ["build/dsb_top/final.def", "build/dsb_bank/views/dsb_bank.lef"]

# A copy of the project keeps only the report of a sign-off run folder, so
# these checks read the snapshot that make signoff-snapshot keeps of the last
# whole runs at both levels.
[[fault]]
name    = "ir_drop_raised"
build   = "python3 tests/faults/ir_drop_raised.py"
command = "make ir-sum PHYS_SIGNOFF=build/checks/snapshot"
says    = "FAIL  ir-sum"
needs   = ["build/checks/snapshot/dsb_top/report.json", "build/checks/snapshot/dsb_bank/report.json"]

[[fault]]
name    = "em_narrow_strap"
build   = "python3 tests/faults/em_narrow_strap.py"
command = "make em PHYS_SIGNOFF=build/checks/snapshot"
says    = "FAIL  em"
needs   = ["build/checks/snapshot/*/layout/final.def", "build/checks/snapshot/*/ir/*.current.csv",
           "build/dsb_bank/views/dsb_bank.lef"]

# Only func is timed, at the fast corner, where the halved period shows and
# no clock budget is judged
[[fault]]
patch   = "tests/faults/flat_timing_half_period.patch"
command = "make flat-timing PHYS_SIGNOFF=build/checks/snapshot MODES=func FLAT_CORNERS=fast_1p32V_m40C"
says    = "FAIL  flat-timing func fast_1p32V_m40C"
needs   = ["build/checks/snapshot/*/layout/final.v", "build/checks/snapshot/*/parasitics/fast_1p32V_m40C.spef"]

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/dsb_top/dsb_top.lef"
built     = "build/handoff/dsb_top/dsb_top.lef"

[[rebuilt]]
committed = "views/dsb_top/dsb_top_*.lib"
built     = "build/handoff/dsb_top/dsb_top_*.lib"

[[rebuilt]]
committed = "views/dsb_top/dsb_top_*.sdc"
built     = "build/handoff/dsb_top/dsb_top_*.sdc"
