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
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "trst_n"]
modes  = ["func", "mbist"]
reason = "outside reset pins released through synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "trst_n"]
modes  = ["shift"]
reason = "test mode holds both resets inactive and bypasses the synchronizers"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan"
