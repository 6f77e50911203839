# ============================================================================
# tools.mk -- tool commands and options used by the flow
# ============================================================================

# The layouts of record were built at 8 threads, and place and route give
# the same files again only at the same count
THREADS        ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_CMD       = $(SYNTH) $(SYNTH_SCRIPT)
# Cell count and slack line of the synthesis log
SYNTH_SUMMARY   = grep -h "FLOW-040" $(1)
SDC_READ_DIRS  := /opt/signoff constraints

# Plain flops only, the scan twins go in after the floorplan
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold \
                  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate*

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
PNR            := laypnr
PNR_CMD         = $(PNR) -exit -no_splash -threads $(THREADS)
# laypnr's own settings, read by every stage that repairs
export PNR_SETTINGS := $(abspath tools/pnr_settings.tcl)

# Opens, dead ends and rings of the routed wiring, returns the fault count
WIRING_CHECK   := check_wiring -verbose

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
SIM            := poppy
SIM_THREADS    ?= 1
SIM_SEED       ?= 1
# Four-state run, compiled and started at once, non-zero exit on $error.
# One simulation thread still keeps a second one busy for output.
SIM_RUN         = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED)
SIM_FILELIST    = -f $(1)
SIM_TOPS        = $(foreach top,$(1),--top $(top))
SIM_DEFINE      = +define+$(1)
# Gate-level runs take no cell delays or timing checks
SIM_NO_TIMING  := -nospecify

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------
CHECK_THREADS  ?= 2
# Flat timing of the whole hierarchy, in OpenROAD's commands
FLAT_TIMER      = $(PNR) -exit -no_splash -threads $(CHECK_THREADS)
# The timer reads a gate's inputs that carry one signal as switching together
# by default, which sign-off's timer doesn't. This setting times them one by
# one, as sign-off does (see runs/own_checks.rst).
TIMER_SETUP    := set_joint_inputs 0

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# Its rules use the flow's variables, so flow.mk includes them last
TOOL_RULES     := tools/rules.mk
comma          := ,


# ----------------------------------------------------------------------------
# Presence of the tools
# ----------------------------------------------------------------------------
.PHONY: tools-present

tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
