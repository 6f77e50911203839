# ============================================================================
# dsb_bank_eco.toml -- sign-off of the partition's soft clamp ECO
# ============================================================================

include = "signoff/dsb_bank.limits.toml"
# The patched copy of the RTL, bench and cases (make eco-source)
design  = "build/eco/dsb_bank.json"
patience = 3

# Release 1.2's synthesized netlist with the same patch, and the layout
# patched with spare cells
[files]
synth = "build/eco/dsb_bank_synth.v"
def   = "build/dsb_bank_eco/final.def"
gds   = "build/dsb_bank_eco/final.gds"

# ----------------------------------------------------------------------------
# Release 1.2 layout kept
# ----------------------------------------------------------------------------
[frozen]
start  = "build/dsb_bank/final.def"
keep   = ["base_layers", "ports", "pins", "outline"]
reason = "a metal-only change: spare cells are rewired, no cell is added, moved or resized"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Spares used: the patch's 48 cells, all spare gates of the partition
# (2 NOR4, NAND4, 2 INV, 6 A21O and NOR2 for each component of each lane).
# The sign-off command has no figure for them; make eco-spare-report
# counts them against the stage's list and fails on any other spare wired.
#
# The patch's 48 output nets, the register inputs that it reads and the
# spares' tie nets: 113 nets that the stage reroutes, and neighbours that
# the router moves
[[goal]]
figure = "nets_rerouted"
max = 130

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
# Committed hand-off views of release 1.3
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "eco/views/dsb_bank/dsb_bank.lef"
built     = "build/handoff_eco/dsb_bank/dsb_bank.lef"

[[rebuilt]]
committed = "eco/views/dsb_bank/dsb_bank_*.lib"
built     = "build/handoff_eco/dsb_bank/dsb_bank_*.lib"

[[rebuilt]]
committed = "eco/views/dsb_bank/dsb_bank_*.sdc"
built     = "build/handoff_eco/dsb_bank/dsb_bank_*.sdc"
