# ============================================================================
# layout.mk -- soft clamp ECO on the release 1.2 databases
# ============================================================================
# The patch is made twice from eco/soft_clamp.tcl: on the partition's
# synthesized netlist with new cells, which the equivalence checks take as
# the ECO's synthesized netlist, and on the routed partition with spare
# cells only. The top's layout does not change; its ECO merges the patched
# partition and reads its views.

ECO_BANK       := $(BUILD)/dsb_bank_eco
ECO_TOP        := $(BUILD)/dsb_top_eco
ECO_SYNTH      := $(BUILD)/eco/dsb_bank_synth.v
ECO_ENV         = BUILD_DIR=$(BUILD)/dsb_bank FLOW_DIR=$(FLOW_DIR) ECO_DIR=$(ECO_DIR) THREADS=$(THREADS) \
                  NETLIST=$(BUILD)/dsb_bank/synth.v SDC_FILES=$(BUILD)/dsb_bank/func.sdc MODES="$(MODES)"

.PHONY: eco-layout eco-netlist eco-views

# ----------------------------------------------------------------------------
# Patched synthesized netlist
# ----------------------------------------------------------------------------
$(BUILD)/eco/netlist.sha: $(BUILD)/dsb_bank/synth.v $(ECO_DIR)/soft_clamp.tcl $(ECO_DIR)/netlist.tcl FORCE
	@$(STAMP)

$(ECO_SYNTH): $(BUILD)/eco/netlist.sha
	env $(ECO_ENV) OUT_NETLIST=$@ $(PNR_CMD) $(ECO_DIR)/netlist.tcl > $(BUILD)/eco/netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/eco/netlist.log; exit 1; }

eco-netlist: $(ECO_SYNTH)

# ----------------------------------------------------------------------------
# Metal-only patch of the routed partition
# ----------------------------------------------------------------------------
$(ECO_BANK)/metal.sha: $(BUILD)/dsb_bank/final.odb $(ECO_DIR)/soft_clamp.tcl $(ECO_DIR)/metal.tcl \
                       $(call STAGE_INPUTS,dsb_bank,detail) FORCE
	@$(STAMP)

$(ECO_BANK)/final.odb: $(ECO_BANK)/metal.sha
	env $(ECO_ENV) ECO_BUILD=$(ECO_BANK) $(PNR_CMD) $(ECO_DIR)/metal.tcl > $(ECO_BANK)/metal.log 2>&1 \
	  || { tail -30 $(ECO_BANK)/metal.log; exit 1; }

$(ECO_BANK)/final.def $(ECO_BANK)/final.v: $(ECO_BANK)/final.odb ;

$(ECO_BANK)/final.gds: $(ECO_BANK)/final.def $(FLOW_DIR)/common/merge_gds.py
	env LYT_FILE=$(PLATFORM)/sg13g2.lyt MAP_FILE=$(PLATFORM)/sg13g2.map \
	  LEF_FILES="$(abspath $(TECH_LEF) $(dsb_bank_LEFS))" GDS_FILES="$(abspath $(CELL_GDS) $(dsb_bank_GDS))" \
	  DEF_FILE=$(ECO_BANK)/final.def DESIGN=dsb_bank OUT_FILE=$@ \
	  $(KLAYOUT) -zz -r $(FLOW_DIR)/common/merge_gds.py > $(ECO_BANK)/gds.log 2>&1 \
	  || { tail -30 $(ECO_BANK)/gds.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Views of the patched partition, one session per corner
# ----------------------------------------------------------------------------
ECO_VIEWS      := $(ECO_BANK)/views

$(ECO_VIEWS)/dsb_bank_%.lib: $(ECO_BANK)/final.odb $(BANK_VIEWS)/views.sdc
	mkdir -p $(ECO_VIEWS)
	env BUILD_DIR=$(ECO_BANK) FLOW_DIR=$(FLOW_DIR) SDC_FILES=$(BANK_VIEWS)/views.sdc \
	  VIEW_DIR=$(ECO_VIEWS) CORNER=$* BLOCK=dsb_bank STAGE=final \
	  $(PNR_CMD) $(FLOW_DIR)/common/views.tcl > $(ECO_VIEWS)/$*.log 2>&1 || { tail -30 $(ECO_VIEWS)/$*.log; exit 1; }

$(ECO_VIEWS)/dsb_bank.lef: $(ECO_VIEWS)/dsb_bank_slow.lib

eco-views: $(ECO_VIEWS)/dsb_bank_slow.lib $(ECO_VIEWS)/dsb_bank_typ.lib \
           $(ECO_VIEWS)/dsb_bank_fast.lib $(ECO_VIEWS)/dsb_bank.lef

# ----------------------------------------------------------------------------
# Top with the patched partition
# ----------------------------------------------------------------------------
# The top's database is release 1.2's, copied so that the ECO's sign-off
# compares it with its start
$(ECO_TOP)/final.def: $(BUILD)/dsb_top/final.def
	mkdir -p $(ECO_TOP)
	cp $< $@

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_BANK)/final.gds $(FLOW_DIR)/common/merge_gds.py
	env LYT_FILE=$(PLATFORM)/sg13g2.lyt MAP_FILE=$(PLATFORM)/sg13g2.map \
	  LEF_FILES="$(abspath $(TECH_LEF) $(dsb_top_LEFS))" GDS_FILES="$(abspath $(CELL_GDS) $(ECO_BANK)/final.gds)" \
	  DEF_FILE=$(ECO_TOP)/final.def DESIGN=dsb_top OUT_FILE=$@ VIA_PREFIX=$(dsb_top_VIA_PREFIX) \
	  $(KLAYOUT) -zz -r $(FLOW_DIR)/common/merge_gds.py > $(ECO_TOP)/gds.log 2>&1 \
	  || { tail -30 $(ECO_TOP)/gds.log; rm -f $@; exit 1; }

eco-layout: $(ECO_SYNTH) $(ECO_BANK)/final.gds eco-views $(ECO_TOP)/final.gds

# ----------------------------------------------------------------------------
# Base layers of the patched partition against release 1.2
# ----------------------------------------------------------------------------
# A copy of the patched GDS with one cell moved must fail the comparison
ECO_CHECKS     := $(BUILD)/checks/eco
BASE_LAYERS     = python3 scripts/base_layers.py --reference $(BUILD)/dsb_bank/final.gds \
                  --top dsb_bank --map $(PLATFORM)/sg13g2.map

.PHONY: eco-base-layers eco-base-layers-bad

eco-base-layers: $(ECO_BANK)/final.gds
	@mkdir -p $(ECO_CHECKS)
	@$(BASE_LAYERS) --layout $< --report $(ECO_CHECKS)/base_layers.rpt

eco-base-layers-bad: $(ECO_BANK)/final.gds
	@mkdir -p $(ECO_CHECKS)/bad
	@python3 tests/faults/gds_cell_moved.py $< dsb_bank $(ECO_CHECKS)/bad/final.gds
	@! $(BASE_LAYERS) --layout $(ECO_CHECKS)/bad/final.gds --report $(ECO_CHECKS)/bad/base_layers.rpt \
	  || { echo "FAIL  eco-base-layers-bad: a moved cell passed"; exit 1; }
	@echo "PASS  eco-base-layers-bad: the moved cell fails the comparison"

# ----------------------------------------------------------------------------
# Sign-off of the ECO at both levels
# ----------------------------------------------------------------------------
# The design descriptions read the patched copy from the project's root
$(BUILD)/eco/%.json: eco-source scripts/eco_design.py
	python3 scripts/eco_design.py $(BUILD)/eco/src/designs/$*.json $(BUILD)/eco/src $@

signoff-dsb_bank_eco: eco-layout $(BUILD)/eco/dsb_bank.json
signoff-dsb_top_eco: eco-layout $(BUILD)/eco/dsb_top.json
function-dsb_bank_eco: $(BUILD)/eco/dsb_bank.json
function-dsb_top_eco: $(BUILD)/eco/dsb_top.json

# ----------------------------------------------------------------------------
# Physical checks on the ECO's sign-off results
# ----------------------------------------------------------------------------
# Flat timing, IR sum, EM, trunk and utilization, read from the ECO's own
# sign-off folders at both levels
.PHONY: eco-physical-checks

eco-physical-checks:
	$(MAKE) -k physical-checks TOP_SIGNOFF=$(BUILD)/signoff/dsb_top_eco \
	  BANK_SIGNOFF=$(BUILD)/signoff/dsb_bank_eco CHECK_OUT=$(ECO_CHECKS)

# ----------------------------------------------------------------------------
# Scan shift, MBIST and reset on the ECO's final netlists
# ----------------------------------------------------------------------------
# The patched partition beside the top's own netlist, which is release 1.2's
ECO_NETLISTS   := $(BUILD)/eco/netlists

.PHONY: eco-netlist-checks

eco-netlist-checks: $(ECO_BANK)/final.v
	mkdir -p $(ECO_NETLISTS)/dsb_bank $(ECO_NETLISTS)/dsb_top
	cp $(ECO_BANK)/final.v $(ECO_NETLISTS)/dsb_bank/final.v
	cp $(BUILD)/dsb_top/final.v $(ECO_NETLISTS)/dsb_top/final.v
	$(MAKE) -k check-reset-netlist scan-shift mbist-netlist NETLIST_DIR=$(ECO_NETLISTS) RESET_STAGE=final

# ----------------------------------------------------------------------------
# Strict antenna deck on the patched partition's GDS
# ----------------------------------------------------------------------------
.PHONY: eco-antenna-strict

eco-antenna-strict: $(ECO_BANK)/final.gds
	$(MAKE) antenna-strict-dsb_bank ANTENNA_GDS_dsb_bank=$(ECO_BANK)/final.gds ANTENNA_OUT=$(ECO_CHECKS)/antenna

# ----------------------------------------------------------------------------
# Hand-off of release 1.3
# ----------------------------------------------------------------------------
# The partition's results are the ECO's; the top's database, netlist and
# both levels' scan chains are release 1.2's, copied beside them, and the
# top's GDS is the ECO's merge. The views are written as release 1.2's
# were, one session a corner, and eco-views-commit keeps them in eco/views.
ECO_HANDOFF    := $(BUILD)/handoff_eco
ECO_HANDOFF_VARS = HANDOFF=$(ECO_HANDOFF) HANDOFF_BUILD_dsb_bank=$(ECO_BANK) HANDOFF_BUILD_dsb_top=$(ECO_TOP) \
                   HANDOFF_WRITER_dsb_bank=$(ECO_DIR)/metal.tcl

.PHONY: eco-handoff eco-views-commit

# Build files are read here but never named as prerequisites, so that a
# check never starts the flow; a missing file fails the copy.
eco-handoff:
	mkdir -p $(ECO_TOP)
	for file in final.odb final.v scan_chains.txt; do \
	  cp $(BUILD)/dsb_top/$$file $(ECO_TOP)/$$file || exit 1; \
	done
	cp $(BUILD)/dsb_bank/scan_chains.txt $(ECO_BANK)/scan_chains.txt
	$(MAKE) handoff $(ECO_HANDOFF_VARS)

eco-views-commit:
	$(MAKE) views-commit $(ECO_HANDOFF_VARS) COMMITTED_VIEWS=$(ECO_DIR)/views

# ----------------------------------------------------------------------------
# Own checks that read the ECO's sign-off results and hand-off
# ----------------------------------------------------------------------------
# The partition pins' boundary and the flow's correlation with sign-off,
# from the ECO's sign-off folders; the patched partition's views against
# flat timing, from the ECO's hand-off
ECO_SIGNOFF_VARS = TOP_SIGNOFF=$(BUILD)/signoff/dsb_top_eco BANK_SIGNOFF=$(BUILD)/signoff/dsb_bank_eco \
                   CHECK_OUT=$(ECO_CHECKS)

.PHONY: eco-boundary-check eco-correlation eco-compare-views

eco-boundary-check:
	$(MAKE) boundary-check $(ECO_SIGNOFF_VARS)

eco-correlation:
	$(MAKE) correlation $(ECO_SIGNOFF_VARS) CORRELATION_SUFFIX=_eco

eco-compare-views:
	$(MAKE) compare-views $(ECO_HANDOFF_VARS)

# ----------------------------------------------------------------------------
# Spare cells after the ECO
# ----------------------------------------------------------------------------
# The patch's spares must drive their nets and every other spare must stay
# tied and free. A list with one wired spare left out must fail.
.PHONY: eco-spare-report eco-spare-report-bad

eco-spare-report:
	@mkdir -p $(ECO_CHECKS)/spares
	@env USED_FILE=$(ECO_BANK)/spares_used.txt \
	  $(call SPARE_REPORT,dsb_bank,$(ECO_BANK)/final.def,$(ECO_CHECKS)/spares/dsb_bank.rpt) > $(ECO_CHECKS)/spares/dsb_bank.log 2>&1; \
	line=$$(grep -h "^PASS  spare-report\|^FAIL  spare-report" $(ECO_CHECKS)/spares/dsb_bank.log); \
	echo "$${line:-FAIL  spare-report dsb_bank_eco: no verdict, see $(ECO_CHECKS)/spares/dsb_bank.log}"; \
	case "$$line" in PASS*) ;; *) exit 1 ;; esac

eco-spare-report-bad:
	@mkdir -p $(ECO_CHECKS)/spares/bad
	@sed 1d $(ECO_BANK)/spares_used.txt > $(ECO_CHECKS)/spares/bad/spares_used.txt
	@! env USED_FILE=$(ECO_CHECKS)/spares/bad/spares_used.txt \
	  $(call SPARE_REPORT,dsb_bank,$(ECO_BANK)/final.def,$(ECO_CHECKS)/spares/bad/dsb_bank.rpt) > $(ECO_CHECKS)/spares/bad/dsb_bank.log 2>&1 \
	  && grep -q "drives a net but the ECO does not wire it" $(ECO_CHECKS)/spares/bad/dsb_bank.log \
	  && echo "PASS  eco-spare-report-bad: a wired spare left off the list fails the report" \
	  || { echo "FAIL  eco-spare-report-bad: a wired spare left off the list passed"; exit 1; }

# ----------------------------------------------------------------------------
# Flow check of the patched partition
# ----------------------------------------------------------------------------
# Constraints, endpoints, macros, supplies and wiring of the ECO database in
# each mode, the metal stage's router violations and its scene table. The
# top's database is release 1.2's, which flow-check reads.
.PHONY: eco-flow-check

eco-flow-check:
	mkdir -p $(ECO_BANK)/reports
	for mode in $(MODES); do \
	  cp $(BUILD)/dsb_bank/$$mode.sdc $(ECO_BANK)/$$mode.sdc || exit 1; \
	  env BLOCK=dsb_bank MODE=$$mode MODES="$(MODES)" BUILD_DIR=$(ECO_BANK) FLOW_DIR=$(FLOW_DIR) \
	    WIRING_CHECK="$(WIRING_CHECK)" $(PNR_CMD) scripts/flow_check.tcl \
	    > $(ECO_BANK)/reports/flow_check.$$mode.log 2>&1; \
	done
	python3 scripts/flow_check.py --build $(BUILD) --pending $(PENDING) \
	  --routed-stages metal:eco --timing-stage eco dsb_bank_eco

# ----------------------------------------------------------------------------
# Picture of the patched partition's spares
# ----------------------------------------------------------------------------
# Every spare in the first colour and the 48 that the patch wires in the
# second, without the wiring; runs/dsb_bank_eco_spares.png is a copy
$(ECO_BANK)/spares.png: $(ECO_BANK)/final.def scripts/picture.tcl
	env DEF_FILE=$(ECO_BANK)/final.def IMAGE_FILE=$@ LEF_FILES="$(TECH_LEF) $(dsb_bank_LEFS)" \
	  HIGHLIGHT='spare_*' HIGHLIGHT_FILE=$(ECO_BANK)/spares_used.txt AREA="$(SPARE_AREA_dsb_bank)" \
	  CELLS_ONLY=1 IMAGE_WIDTH=1000 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_splash -threads $(THREADS) scripts/picture.tcl
