# ============================================================================
# rules.mk -- make rules of the top level only
# ============================================================================

TOP_BUILD      := $(BUILD)/dsb_top
TOP_FLOW       := $(FLOW_DIR)/dsb_top

# Scripts that the stages source beside their own
$(TOP_BUILD)/place.sha: $(TOP_FLOW)/scan.tcl
$(TOP_BUILD)/clock.sha: $(TOP_FLOW)/balance.tcl
$(TOP_BUILD)/groute.sha: $(TOP_FLOW)/antenna.tcl
$(TOP_BUILD)/repair.sha: $(TOP_FLOW)/trunk.tcl

# ----------------------------------------------------------------------------
# Post-route repair between detailed route and the final stage
# ----------------------------------------------------------------------------
$(TOP_BUILD)/repair.sha: $(TOP_BUILD)/detail.odb $(call STAGE_INPUTS,dsb_top,repair) FORCE
	@$(STAMP)

$(TOP_BUILD)/repair.odb: $(TOP_BUILD)/repair.sha
	env BUILD_DIR=$(TOP_BUILD) FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) NETLIST=$(TOP_BUILD)/synth.v \
	  SDC_FILES=$(TOP_BUILD)/func.sdc MODES="$(MODES)" $(PNR_CMD) $(TOP_FLOW)/repair.tcl \
	  > $(TOP_BUILD)/repair.log 2>&1 || { tail -30 $(TOP_BUILD)/repair.log; exit 1; }

$(TOP_BUILD)/final.sha: $(TOP_BUILD)/repair.odb

repair-dsb_top: $(TOP_BUILD)/repair.odb ;

# ----------------------------------------------------------------------------
# Layouts merged into the top's GDS
# ----------------------------------------------------------------------------
# The bank's GDS holds its SRAMs already
dsb_top_GDS    := $(BUILD)/dsb_bank/final.gds
# The top's via cells are renamed, so the partition's keep their own shapes
dsb_top_VIA_PREFIX := dsb_top_
$(TOP_BUILD)/final.gds.sha: $(BUILD)/dsb_bank/final.gds

# ----------------------------------------------------------------------------
# Views of the top for hand-off, one session per corner
# ----------------------------------------------------------------------------
TOP_VIEWS      := $(TOP_BUILD)/views

.PHONY: views-dsb_top

# The functional constraints without the clock port's driving cell, which
# would count into every arc, and without case analysis, so that the scan
# and test arcs stay in the views
$(TOP_VIEWS)/views.sdc: $(TOP_BUILD)/func.sdc
	mkdir -p $(TOP_VIEWS)
	grep -v -e "set_driving_cell" -e "set_case_analysis" $< > $@

$(TOP_VIEWS)/views.sha: $(TOP_BUILD)/final.odb $(TOP_VIEWS)/views.sdc \
                        $(FLOW_DIR)/common/views.tcl $(FLOW_DIR)/common/load.tcl $(FLOW_DIR)/common/extract.tcl $(TOP_FLOW)/setup.tcl FORCE
	@$(STAMP)

$(TOP_VIEWS)/dsb_top_%.lib: $(TOP_VIEWS)/views.sha
	env BUILD_DIR=$(TOP_BUILD) FLOW_DIR=$(FLOW_DIR) SDC_FILES=$(TOP_VIEWS)/views.sdc \
	  VIEW_DIR=$(TOP_VIEWS) CORNER=$* BLOCK=dsb_top STAGE=final \
	  $(PNR_CMD) $(FLOW_DIR)/common/views.tcl > $(TOP_VIEWS)/$*.log 2>&1 || { tail -30 $(TOP_VIEWS)/$*.log; exit 1; }

$(TOP_VIEWS)/dsb_top.lef: $(TOP_VIEWS)/dsb_top_slow.lib

views-dsb_top: $(TOP_VIEWS)/dsb_top_slow.lib $(TOP_VIEWS)/dsb_top_typ.lib \
               $(TOP_VIEWS)/dsb_top_fast.lib $(TOP_VIEWS)/dsb_top.lef
