# ============================================================================
# rules.mk -- make rules of the top level only
# ============================================================================

TOP_BUILD      := $(BUILD)/dsb_top
TOP_FLOW       := $(FLOW_DIR)/dsb_top

# Scripts that the stages source beside their own
$(TOP_BUILD)/place.sha: $(TOP_FLOW)/scan.tcl
$(TOP_BUILD)/clock.sha: $(TOP_FLOW)/scan.tcl $(TOP_FLOW)/balance.tcl
$(TOP_BUILD)/groute.sha: $(TOP_FLOW)/scan.tcl $(TOP_FLOW)/antenna.tcl

# ----------------------------------------------------------------------------
# Bank abstract for the top
# ----------------------------------------------------------------------------
$(TOP_BUILD)/dsb_bank.lef: $(BANK_VIEWS)/dsb_bank.lef $(TOP_FLOW)/open_pins.py
	mkdir -p $(@D)
	python3 $(TOP_FLOW)/open_pins.py $< $@

$(TOP_BUILD)/floorplan.sha: $(TOP_BUILD)/dsb_bank.lef

# ----------------------------------------------------------------------------
# Layouts merged into the top's GDS
# ----------------------------------------------------------------------------
# The bank's GDS holds its SRAMs already
dsb_top_GDS    := $(BUILD)/dsb_bank/final.gds
$(TOP_BUILD)/final.gds.sha: $(BUILD)/dsb_bank/final.gds
$(TOP_BUILD)/final.sha: $(TOP_FLOW)/scan.tcl

# The layout reader looks for relative LEF paths beside the DEF, and a bank
# it cannot find gets no size, which shifts the mirrored banks. Every path
# is given whole here.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.gds.sha
	env LYT_FILE=$(PLATFORM)/sg13g2.lyt MAP_FILE=$(PLATFORM)/sg13g2.map \
	  LEF_FILES="$(abspath $(TECH_LEF) $(CELL_LEF) $(TOP_BUILD)/dsb_bank.lef)" \
	  GDS_FILES="$(abspath $(CELL_GDS) $(dsb_top_GDS))" \
	  DEF_FILE=$(TOP_BUILD)/final.def DESIGN=dsb_top OUT_FILE=$@ \
	  $(KLAYOUT) -zz -r $(FLOW_DIR)/common/merge_gds.py > $(TOP_BUILD)/gds.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/gds.log; rm -f $@; exit 1; }
