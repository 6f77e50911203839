# ============================================================================
# dsb_bank.toml -- sign-off configuration of the despreader partition
# ============================================================================

include = "signoff/dsb_bank.limits.toml"
design  = "designs/dsb_bank.json"
patience = 3

[files]
synth = "build/dsb_bank/synth.v"
def   = "build/dsb_bank/final.def"
gds   = "build/dsb_bank/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dsb_bank_func.sdc", "constraints/dsb_bank.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/dsb_bank_mbist.sdc", "constraints/dsb_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dsb_bank_shift.sdc", "constraints/dsb_bank.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Scan pins: the top's 22.5 ns budget plus about 2.5 ns of feedthrough
[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
input_ns  = [0.0, 25.0]
output_ns = [0.0, 25.0]

# Registered partition ports: half of the period on each side of the edge
[[timing.port]]
name       = ["*"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "sg13g2_buf_4"
load_ff    = 20.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "the top's synchronized reset, synchronized again in the partition"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan, and the chains are stitched by location, each behind an AND of its scan_in with test_mode"

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/dsb_bank/dsb_bank.lef"
built     = "build/handoff/dsb_bank/dsb_bank.lef"

[[rebuilt]]
committed = "views/dsb_bank/dsb_bank_*.lib"
built     = "build/handoff/dsb_bank/dsb_bank_*.lib"

[[rebuilt]]
committed = "views/dsb_bank/dsb_bank_*.sdc"
built     = "build/handoff/dsb_bank/dsb_bank_*.sdc"
