# ============================================================================
# flow.mk -- make rules for the physical flow stages
# ============================================================================
# Tool commands come from tools/tools.mk, which must be included first.

RTL_DIR        ?= rtl
SDC_DIR        ?= constraints
BUILD          ?= build
FLOW_DIR       ?= flow
OPENROAD       ?= openroad
KLAYOUT        ?= klayout
PICTURE         = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS)
# Routed wires are extracted by the open extractor that sign-off runs, on a
# DEF that the stage writes (flow/common/extract.tcl). One thread gives the
# same file every time.
export EXTRACTOR = $(OPENROAD) -exit -no_splash -no_init -threads 1

RTL_FILES      := $(RTL_DIR)/dsb_pkg.sv $(filter-out $(RTL_DIR)/dsb_pkg.sv,$(wildcard $(RTL_DIR)/*.sv))
# A block's own files from its design description, else the whole RTL
DESIGN_FILES    = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
BLOCK_RTL       = $(or $($(1)_RTL),$(RTL_FILES))
# Cells from the kit's OpenROAD platform, as sign-off reads them
PLATFORM       := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB        = $(PLATFORM)/lib/sg13g2_stdcell_$(1).lib
SRAM_512        = $(KIT_REF)/sg13g2_sram/$(1)/RM_IHPSG13_2P_512x32_c2_bm_bist$(2)
SRAM_256        = $(KIT_REF)/sg13g2_sram/$(1)/RM_IHPSG13_2P_256x32_c2_bm_bist$(2)
TECH_LEF       := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF       := $(PLATFORM)/lef/sg13g2_stdcell.lef
export BANK_VIEWS := $(BUILD)/dsb_bank/views

# ----------------------------------------------------------------------------
# Per block inputs
# ----------------------------------------------------------------------------
dsb_bank_RTL    := $(call DESIGN_FILES,dsb_bank)
dsb_bank_LIBS   := $(call CELL_LIB,slow_1p08V_125C) \
                   $(call SRAM_512,lib,_slow_1p08V_125C.lib) \
                   $(call SRAM_256,lib,_slow_1p08V_125C.lib)
dsb_bank_LEFS   := $(CELL_LEF) $(call SRAM_512,lef,.lef) $(call SRAM_256,lef,.lef)
dsb_bank_BOXES  :=
dsb_bank_DEPS   :=
dsb_bank_GDS    := $(call SRAM_512,gds,.gds) $(call SRAM_256,gds,.gds)

dsb_top_LIBS    := $(call CELL_LIB,slow_1p08V_125C) $(BANK_VIEWS)/dsb_bank_slow.lib
dsb_top_LEFS    := $(CELL_LEF) $(BANK_VIEWS)/dsb_bank.lef
dsb_top_BOXES   := dsb_bank
dsb_top_DEPS    := $(BANK_VIEWS)/dsb_bank.lef $(BANK_VIEWS)/dsb_bank_slow.lib \
                   $(BANK_VIEWS)/dsb_bank_typ.lib $(BANK_VIEWS)/dsb_bank_fast.lib

RUN_STAGE       = env $(STAGE_ENV) $(PNR_CMD) $(FLOW_DIR)/$*/$(1).tcl > $(BUILD)/$*/$(2).log 2>&1 \
                  || { tail -30 $(BUILD)/$*/$(2).log; exit 1; }
# The mode file sets the period and case analysis, the block file follows.
# Both are joined into one, as they share Tcl variables.
MODES          := func mbist shift
SDC_FILES       = $(wildcard $(SDC_DIR)/$(1)_func.sdc) $(wildcard $(SDC_DIR)/$(1).sdc)
MODE_SDC_FILES  = $(wildcard $(SDC_DIR)/$(1)_$(2).sdc) $(wildcard $(SDC_DIR)/$(1).sdc)
STAGE_ENV       = BUILD_DIR=$(BUILD)/$* FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) \
                  NETLIST=$(BUILD)/$*/synth.v SDC_FILES=$(BUILD)/$*/func.sdc MODES="$(MODES)"

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A target hangs on the stamp of its inputs, which holds their checksums and
# is rewritten only when one of them changes. A fresh checkout then rebuilds
# nothing that is unchanged, while an edited file rebuilds what follows it.
STAMP           = mkdir -p $(@D) && sha256sum $(filter-out FORCE,$^) > $@.new && \
                  { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }
# A stage script, the block's settings, the shared files it sources and
# the views of the partitions that it holds, whose timing every stage reads
STAGE_INPUTS    = $(FLOW_DIR)/$(1)/$(2).tcl $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/common/extract.tcl $(PNR_SETTINGS) \
                  $($(1)_DEPS) \
                  $(addprefix $(FLOW_DIR)/,$(sort $(shell grep -o '[a-z_]*/[a-z_]*\.tcl' $(FLOW_DIR)/$(1)/$(2).tcl)))

.PHONY: FORCE
FORCE:

.SECONDEXPANSION:
.NOTINTERMEDIATE:
.PHONY: views-dsb_bank check-floorplan check-floorplan-bad flow-check ci-flow

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(BUILD)/%/func.sdc: $$(call SDC_FILES,$$*)
	mkdir -p $(BUILD)/$*
	cat $^ > $@

$(BUILD)/%/mbist.sdc: $$(call MODE_SDC_FILES,$$*,mbist)
	mkdir -p $(BUILD)/$*
	cat $^ > $@

$(BUILD)/%/shift.sdc: $$(call MODE_SDC_FILES,$$*,shift)
	mkdir -p $(BUILD)/$*
	cat $^ > $@

$(BUILD)/%/synth.sha: $$(call BLOCK_RTL,$$*) $(BUILD)/%/func.sdc $(SYNTH_SCRIPT) $$($$*_DEPS) FORCE
	@$(STAMP)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.sha
	env DESIGN=$* RESULTS_DIR=$(BUILD)/$* THREADS=$(THREADS) \
	  RTL_FILES="$(call BLOCK_RTL,$*)" SDC_FILES=$(BUILD)/$*/func.sdc \
	  LIB_FILES="$($*_LIBS)" TECH_LEF=$(TECH_LEF) LEF_FILES="$($*_LEFS)" \
	  BLACK_BOXES="$($*_BOXES)" DONT_USE="$(SYNTH_DONT_USE)" SDC_READ_DIRS="$(SDC_READ_DIRS) $(SDC_DIR)" \
	  $(SYNTH_CMD) > $(BUILD)/$*/synth.log 2>&1 || { tail -20 $(BUILD)/$*/synth.log; exit 1; }
	$(call SYNTH_SUMMARY,$(BUILD)/$*/synth.log)

synth-%: $(BUILD)/%/synth.v ;

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

$(BUILD)/%/floorplan.sha: $(BUILD)/%/synth.v $$(call STAGE_INPUTS,$$*,floorplan) FORCE
	@$(STAMP)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.sha
	$(call RUN_STAGE,floorplan,floorplan)

$(BUILD)/%/pdn.sha: $(BUILD)/%/floorplan.odb $$(call STAGE_INPUTS,$$*,pdn) FORCE
	@$(STAMP)

$(BUILD)/%/pdn.odb: $(BUILD)/%/pdn.sha
	$(call RUN_STAGE,pdn,pdn)

$(BUILD)/%/place.sha: $(BUILD)/%/pdn.odb $$(foreach mode,$(MODES),$(BUILD)/$$*/$$(mode).sdc) \
                      $$(call STAGE_INPUTS,$$*,place) FORCE
	@$(STAMP)

$(BUILD)/%/place.odb: $(BUILD)/%/place.sha
	$(call RUN_STAGE,place,place)

$(BUILD)/%/placed.def: $(BUILD)/%/place.odb
	cp $(BUILD)/$*/place.def $@

$(BUILD)/%/placed.png: $(BUILD)/%/placed.def scripts/picture.tcl
	env DEF_FILE=$< IMAGE_FILE=$@ LEF_FILES="$(TECH_LEF) $($*_LEFS)" $(PICTURE) scripts/picture.tcl

# Picture of the routed layout, which runs/ keeps for each recorded run
$(BUILD)/%/final.png: $(BUILD)/%/final.odb scripts/picture.tcl
	env DEF_FILE=$(BUILD)/$*/final.def IMAGE_FILE=$@ LEF_FILES="$(TECH_LEF) $($*_LEFS)" $(PICTURE) scripts/picture.tcl

# The spare cells marked on the routed layout, within the level's window
# (-gui: marking needs the viewer, offscreen)
SPARE_AREA_dsb_top  := 600 1090 1700 1260
SPARE_AREA_dsb_bank := 0 0 1357.92 1100
$(BUILD)/%/spares.png: $(BUILD)/%/final.odb scripts/picture.tcl
	env DEF_FILE=$(BUILD)/$*/final.def IMAGE_FILE=$@ LEF_FILES="$(TECH_LEF) $($*_LEFS)" \
	  HIGHLIGHT='spare_*' AREA="$(SPARE_AREA_$*)" CELLS_ONLY=1 IMAGE_WIDTH=1000 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_splash -threads $(THREADS) scripts/picture.tcl

$(BUILD)/%/clock.sha: $(BUILD)/%/place.odb $$(call STAGE_INPUTS,$$*,clock) FORCE
	@$(STAMP)

$(BUILD)/%/clock.odb: $(BUILD)/%/clock.sha
	$(call RUN_STAGE,clock,clock)

$(BUILD)/%/groute.sha: $(BUILD)/%/clock.odb $$(call STAGE_INPUTS,$$*,route) FORCE
	@$(STAMP)

$(BUILD)/%/groute.odb: $(BUILD)/%/groute.sha
	$(call RUN_STAGE,route,groute)

$(BUILD)/%/congestion.png: $(BUILD)/%/groute.odb scripts/congestion_map.py
	python3 scripts/congestion_map.py $(BUILD)/$*/groute.def $(BUILD)/$*/reports/groute.congestion.rpt $@ $($*_LEFS)

$(BUILD)/%/detail.sha: $(BUILD)/%/groute.odb $$(call STAGE_INPUTS,$$*,detail) FORCE
	@$(STAMP)

$(BUILD)/%/detail.odb: $(BUILD)/%/detail.sha
	$(call RUN_STAGE,detail,detail)

$(BUILD)/%/final.sha: $(BUILD)/%/detail.odb $$(call STAGE_INPUTS,$$*,final) FORCE
	@$(STAMP)

$(BUILD)/%/final.odb: $(BUILD)/%/final.sha
	$(call RUN_STAGE,final,final)

$(BUILD)/%/final.def $(BUILD)/%/final.v: $(BUILD)/%/final.odb ;

# ----------------------------------------------------------------------------
# GDS: the routed DEF merged with the cells' and macros' layouts
# ----------------------------------------------------------------------------
# The layout reader takes a relative LEF path from the DEF's folder, where a
# partition's abstract is not found. It then gets no size, and mirrored
# copies shift, so every path is given whole.
CELL_GDS       := $(PLATFORM)/gds/sg13g2_stdcell.gds
$(BUILD)/%/final.gds.sha: $(BUILD)/%/final.def $(FLOW_DIR)/common/merge_gds.py FORCE
	@$(STAMP)

$(BUILD)/%/final.gds: $(BUILD)/%/final.gds.sha
	env LYT_FILE=$(PLATFORM)/sg13g2.lyt MAP_FILE=$(PLATFORM)/sg13g2.map \
	  LEF_FILES="$(abspath $(TECH_LEF) $($*_LEFS))" GDS_FILES="$(abspath $(CELL_GDS) $($*_GDS))" \
	  DEF_FILE=$(BUILD)/$*/final.def DESIGN=$* OUT_FILE=$@ VIA_PREFIX=$($*_VIA_PREFIX) \
	  $(KLAYOUT) -zz -r $(FLOW_DIR)/common/merge_gds.py > $(BUILD)/$*/gds.log 2>&1 \
	  || { tail -30 $(BUILD)/$*/gds.log; rm -f $@; exit 1; }

# A placement ECO, for example: make eco-dsb_bank ECO_FILE=eco/fix.tcl
ECO_STAGE      ?= clock
eco-%: $(BUILD)/%/$(ECO_STAGE).odb $(FLOW_DIR)/%/eco.tcl
	test -f "$(ECO_FILE)"
	env $(STAGE_ENV) ECO_STAGE=$(ECO_STAGE) ECO_FILE=$(ECO_FILE) $(PNR_CMD) $(FLOW_DIR)/$*/eco.tcl \
	  > $(BUILD)/$*/eco.log 2>&1 || { tail -30 $(BUILD)/$*/eco.log; exit 1; }

floorplan-%: $(BUILD)/%/floorplan.odb ;
pdn-%: $(BUILD)/%/pdn.odb ;
place-%: $(BUILD)/%/placed.def $(BUILD)/%/placed.png ;
groute-%: $(BUILD)/%/groute.odb $(BUILD)/%/congestion.png ;
clock-%: $(BUILD)/%/clock.odb ;
detail-%: $(BUILD)/%/detail.odb ;
final-%: $(BUILD)/%/final.odb $(BUILD)/%/final.gds ;

# ----------------------------------------------------------------------------
# Partition views, one session per corner
# ----------------------------------------------------------------------------
# The functional constraints without the clock port's driving cell, which
# would count into every arc, and without case analysis, which would drop
# the scan and BIST arcs that the top times in its test modes
$(BANK_VIEWS)/views.sdc: $(BUILD)/dsb_bank/func.sdc
	mkdir -p $(BANK_VIEWS)
	grep -v -e "set_driving_cell" -e "set_case_analysis" $< > $@

# Each corner in a session of its own, from the routed database
$(BANK_VIEWS)/views.sha: $(BUILD)/dsb_bank/final.odb $(BANK_VIEWS)/views.sdc \
                         $(FLOW_DIR)/common/views.tcl $(FLOW_DIR)/common/load.tcl $(FLOW_DIR)/common/extract.tcl FORCE
	@$(STAMP)

$(BANK_VIEWS)/dsb_bank_%.lib: $(BANK_VIEWS)/views.sha
	env BUILD_DIR=$(BUILD)/dsb_bank FLOW_DIR=$(FLOW_DIR) SDC_FILES=$(BANK_VIEWS)/views.sdc \
	  VIEW_DIR=$(BANK_VIEWS) CORNER=$* BLOCK=dsb_bank STAGE=final \
	  $(PNR_CMD) $(FLOW_DIR)/common/views.tcl > $(BANK_VIEWS)/$*.log 2>&1 || { tail -30 $(BANK_VIEWS)/$*.log; exit 1; }

$(BANK_VIEWS)/dsb_bank.lef: $(BANK_VIEWS)/dsb_bank_slow.lib

views-dsb_bank: $(BANK_VIEWS)/dsb_bank_slow.lib $(BANK_VIEWS)/dsb_bank_typ.lib \
                $(BANK_VIEWS)/dsb_bank_fast.lib $(BANK_VIEWS)/dsb_bank.lef

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------
CHECK = $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/dsb_bank/placed.def $(BUILD)/dsb_top/placed.def
	env BLOCK=dsb_bank DEF_FILE=$(BUILD)/dsb_bank/placed.def FLOW_DIR=$(FLOW_DIR) LEF_FILES="$(TECH_LEF) $(dsb_bank_LEFS)" $(CHECK)
	env BLOCK=dsb_top DEF_FILE=$(BUILD)/dsb_top/placed.def FLOW_DIR=$(FLOW_DIR) LEF_FILES="$(TECH_LEF) $(dsb_top_LEFS)" $(CHECK)

# A floorplan with the bank's macros turned and its pins moved must fail
check-floorplan-bad: $(BUILD)/dsb_bank/placed.def
	env DEF_FILE=$< OUT_FILE=$(BUILD)/dsb_bank/bad.def LEF_FILES="$(TECH_LEF) $(dsb_bank_LEFS)" \
	  $(OPENROAD) -exit -no_splash scripts/spoil_floorplan.tcl
	! env BLOCK=dsb_bank DEF_FILE=$(BUILD)/dsb_bank/bad.def FLOW_DIR=$(FLOW_DIR) LEF_FILES="$(TECH_LEF) $(dsb_bank_LEFS)" $(CHECK)

# ----------------------------------------------------------------------------
# Flow check of the routed levels
# ----------------------------------------------------------------------------
# Reads what the flow left at both levels and builds nothing: a missing
# layout or report fails. Rows of the pending list excuse known items.
FLOW_CHECK_BLOCKS := dsb_bank dsb_top
PENDING        ?= signoff/pending

flow-check:
	for block in $(FLOW_CHECK_BLOCKS); do \
	  for mode in $(MODES); do \
	    mkdir -p $(BUILD)/$$block/reports; \
	    env BLOCK=$$block MODE=$$mode MODES="$(MODES)" BUILD_DIR=$(BUILD)/$$block FLOW_DIR=$(FLOW_DIR) \
	      WIRING_CHECK="$(WIRING_CHECK)" $(PNR_CMD) scripts/flow_check.tcl \
	      > $(BUILD)/$$block/reports/flow_check.$$mode.log 2>&1; \
	  done; \
	done
	python3 scripts/flow_check.py --build $(BUILD) --pending $(PENDING) $(FLOW_CHECK_BLOCKS)

# Synthesis to final at both levels, the partition's views, equivalence
# and the flow check, in this order. A level with an equivalence rule of
# its own adds it to CI_EQUIV.
CI_EQUIV       := equiv-dsb_bank equiv-dsb_top

ci-flow:
	$(MAKE) final-dsb_bank
	$(MAKE) final-dsb_top
	$(MAKE) views-dsb_bank
	$(MAKE) $(CI_EQUIV)
	$(MAKE) flow-check

# ----------------------------------------------------------------------------
# Top-level rules and the tool layer's own
# ----------------------------------------------------------------------------
-include $(FLOW_DIR)/dsb_top/rules.mk
include $(TOOL_RULES)

all: final-dsb_bank views-dsb_bank
