# ============================================================================
# tools.mk -- tool commands and options used by the flow
# ============================================================================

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
