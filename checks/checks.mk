# ============================================================================
# checks.mk -- physical checks on the routed levels and sign-off
# ============================================================================
# Build files are read here but never named as prerequisites, so that a
# check never starts the flow. A missing input fails the check.

CHECK_OUT      ?= $(BUILD)/checks
PHYS_SIGNOFF   ?= $(BUILD)/signoff
TOP_SIGNOFF    ?= $(PHYS_SIGNOFF)/dsb_top
BANK_SIGNOFF   ?= $(PHYS_SIGNOFF)/dsb_bank
KIT_TECH_LEF   := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
PHYS_TIMEOUT   ?= 1800
CHECK_THREADS  ?= 2

.PHONY: physical-checks signoff-snapshot flat-timing ir-sum em trunk-check check-utilization

physical-checks: flat-timing ir-sum em trunk-check check-utilization

# ----------------------------------------------------------------------------
# Snapshot of the sign-off results
# ----------------------------------------------------------------------------
# Sign-off empties its folder as it starts, and a copy of the project keeps
# only the report of a run folder. The checks can then read a snapshot
# instead, for example: make em PHYS_SIGNOFF=$(SNAPSHOT)
SNAPSHOT       := $(CHECK_OUT)/snapshot

define SNAPSHOT_LEVEL
test -f $(1)/report.json || { echo "FAIL  signoff-snapshot: missing $(1)/report.json"; exit 1; }; \
rm -rf $(SNAPSHOT)/$(2) && mkdir -p $(SNAPSHOT)/$(2)/layout $(SNAPSHOT)/$(2)/ir $(SNAPSHOT)/$(2)/parasitics && \
cp $(1)/report.json $(SNAPSHOT)/$(2)/ && \
cp $(1)/layout/final.def $(1)/layout/final.v $(SNAPSHOT)/$(2)/layout/ && \
cp $(1)/ir/*.current.csv $(SNAPSHOT)/$(2)/ir/ && \
cp $(foreach corner,$(FLAT_CORNERS),$(1)/parasitics/$(corner).spef) $(SNAPSHOT)/$(2)/parasitics/ \
  || { echo "FAIL  signoff-snapshot: $(1) lacks a result, see above"; exit 1; };
endef

signoff-snapshot:
	@$(call SNAPSHOT_LEVEL,$(TOP_SIGNOFF),dsb_top)
	@$(call SNAPSHOT_LEVEL,$(BANK_SIGNOFF),dsb_bank)
	@echo "PASS  signoff-snapshot: $(TOP_SIGNOFF) and $(BANK_SIGNOFF) kept in $(SNAPSHOT)"

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------
FLAT_OUT       := $(CHECK_OUT)/flat_timing
FLAT_CORNERS   := slow_1p08V_125C fast_1p32V_m40C
# The SRAM views have no -40 C corner, the -55 C one stands in
SRAM_CORNER     = $(subst fast_1p32V_m40C,fast_1p32V_m55C,$(1))
FLAT_LIBS       = $(call CELL_LIB,$(1)) $(call SRAM_512,lib,_$(call SRAM_CORNER,$(1)).lib) \
                  $(call SRAM_256,lib,_$(call SRAM_CORNER,$(1)).lib)

define FLAT_RUN
env MODE=$(1) CORNER=$(2) RESULT_FILE=$(FLAT_OUT)/$(1)_$(2).txt \
  TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v BANK_NETLIST=$(BANK_SIGNOFF)/layout/final.v \
  TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(2).spef BANK_SPEF=$(BANK_SIGNOFF)/parasitics/$(2).spef \
  LIB_FILES="$(call FLAT_LIBS,$(2))" SDC_FILES="$(SDC_DIR)/dsb_top_$(1).sdc $(SDC_DIR)/dsb_top.sdc" \
  TIMER_SETUP="$(TIMER_SETUP)" \
  timeout $(PHYS_TIMEOUT) $(FLAT_TIMER) scripts/flat_timing.tcl > $(FLAT_OUT)/$(1)_$(2).log 2>&1; \
grep -h "^PASS  flat-timing\|^FAIL  flat-timing" $(FLAT_OUT)/$(1)_$(2).log \
  || echo "FAIL  flat-timing $(1) $(2): no verdict, see $(FLAT_OUT)/$(1)_$(2).log";
endef

flat-timing:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/*.log $(FLAT_OUT)/*.txt
	@$(foreach mode,$(MODES),$(foreach corner,$(FLAT_CORNERS),$(call FLAT_RUN,$(mode),$(corner))))
	@runs=$$(( $(words $(MODES)) * $(words $(FLAT_CORNERS)) )); \
	passed=$$(cat $(FLAT_OUT)/*.log | grep -c "^PASS  flat-timing"); \
	if [ "$$passed" -eq "$$runs" ]; then \
	  echo "PASS  flat-timing: $$passed of $$runs modes and corners met, results in $(FLAT_OUT)"; \
	else \
	  echo "FAIL  flat-timing: $$passed of $$runs modes and corners met, results in $(FLAT_OUT)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Static IR drop summed over the levels
# ----------------------------------------------------------------------------
ir-sum:
	@mkdir -p $(CHECK_OUT)
	@python3 scripts/check_ir_sum.py --top $(TOP_SIGNOFF) --bank $(BANK_SIGNOFF) > $(CHECK_OUT)/ir_sum.rpt; \
	status=$$?; cat $(CHECK_OUT)/ir_sum.rpt; exit $$status

# ----------------------------------------------------------------------------
# Electromigration of the supply grids
# ----------------------------------------------------------------------------
EM_OUT         := $(CHECK_OUT)/em

# Supply shapes of the layout that sign-off analysed
define SUPPLY_SHAPES
test -f $(2)/layout/final.def || { echo "FAIL  em: missing $(2)/layout/final.def"; exit 1; }; \
env LAYOUT=$(2)/layout/final.def SHAPES_FILE=$(EM_OUT)/$(1).shapes.tsv LEF_FILES="$(TECH_LEF) $($(1)_LEFS)" \
  timeout $(PHYS_TIMEOUT) $(OPENROAD) -exit -no_splash -threads $(CHECK_THREADS) scripts/supply_shapes.tcl \
  > $(EM_OUT)/$(1).shapes.log 2>&1 \
  || { echo "FAIL  em: supply shapes of $(1) not read, see $(EM_OUT)/$(1).shapes.log"; exit 1; };
endef

em:
	@mkdir -p $(EM_OUT)
	@$(call SUPPLY_SHAPES,dsb_top,$(TOP_SIGNOFF))
	@$(call SUPPLY_SHAPES,dsb_bank,$(BANK_SIGNOFF))
	@python3 scripts/check_em.py --lef $(KIT_TECH_LEF) \
	  --macro-lef $(sort $(filter-out $(CELL_LEF),$(dsb_bank_LEFS) $(dsb_top_LEFS))) \
	  --level dsb_top $(TOP_SIGNOFF) $(EM_OUT)/dsb_top.shapes.tsv \
	  --level dsb_bank $(BANK_SIGNOFF) $(EM_OUT)/dsb_bank.shapes.tsv > $(EM_OUT)/em.rpt; \
	status=$$?; cat $(EM_OUT)/em.rpt; exit $$status

# ----------------------------------------------------------------------------
# Clock trunk width and spacing at the top
# ----------------------------------------------------------------------------
trunk-check:
	@mkdir -p $(CHECK_OUT)
	@env LAYOUT=$(BUILD)/dsb_top/final.def LEF_FILES="$(TECH_LEF) $(dsb_top_LEFS)" \
	  timeout $(PHYS_TIMEOUT) $(OPENROAD) -python -no_splash -exit -threads $(CHECK_THREADS) \
	  scripts/check_clock_trunk.py > $(CHECK_OUT)/trunk.log 2>&1; status=$$?; \
	grep -h "^PASS  trunk-check\|^FAIL  trunk-check" $(CHECK_OUT)/trunk.log \
	  || { echo "FAIL  trunk-check: no verdict, see $(CHECK_OUT)/trunk.log"; exit 1; }; \
	exit $$status

# ----------------------------------------------------------------------------
# Utilization of the placed layouts
# ----------------------------------------------------------------------------
# The starting utilization is defined on the placed level, so that is what
# is judged. Clock tree, hold repair and fill add to it later, and the final
# figure is only reported. The spare cells are counted in the figure, and
# their share may be at most half a point: those made after placement are
# read from the routed layout.
define UTILIZATION_RUN
if [ ! -f $(BUILD)/$(1)/placed.def ]; then \
  echo "FAIL  utilization $(1): missing $(BUILD)/$(1)/placed.def"; failed=1; \
else \
  env BLOCK=$(1) DEF_FILE=$(BUILD)/$(1)/placed.def SPARE_DEF_FILE=$(BUILD)/$(1)/final.def \
    FLOW_DIR=$(FLOW_DIR) LEF_FILES="$(TECH_LEF) $($(1)_LEFS)" \
    timeout $(PHYS_TIMEOUT) $(CHECK) > $(CHECK_OUT)/utilization_$(1).log 2>&1; \
  line=$$(sed -n "s/^\(PASS\|FAIL\|WAIVED\) *utilization *\(.*\)/\1  utilization $(1): \2/p" $(CHECK_OUT)/utilization_$(1).log); \
  echo "$${line:-FAIL  utilization $(1): no figure, see $(CHECK_OUT)/utilization_$(1).log}"; \
  case "$$line" in PASS*|WAIVED*) ;; *) failed=1 ;; esac; \
  spares=$$(sed -n "s/^\(PASS\|FAIL\)  spare utilization *\(.*\)/\1  spare utilization $(1): \2/p" $(CHECK_OUT)/utilization_$(1).log); \
  echo "$${spares:-FAIL  spare utilization $(1): no figure, see $(CHECK_OUT)/utilization_$(1).log}"; \
  case "$$spares" in PASS*) ;; *) failed=1 ;; esac; \
fi;
endef

check-utilization:
	@mkdir -p $(CHECK_OUT)
	@failed=0; \
	$(foreach block,$(BLOCKS),$(call UTILIZATION_RUN,$(block))) \
	exit $$failed

# ----------------------------------------------------------------------------
# Spare cells of the routed levels
# ----------------------------------------------------------------------------
# Count of each type against the plan, placement status, ties, keep-outs,
# and the distance from each lane's output registers to the nearest spare
# of each type, on the routed database as the flow wrote it
SPARE_OUT      := $(CHECK_OUT)/spares
SPARE_REPORT    = env BLOCK=$(1) DEF_FILE=$(2) REPORT_FILE=$(3) FLOW_DIR=$(FLOW_DIR) \
                  LEF_FILES="$(TECH_LEF) $($(1)_LEFS)" \
                  timeout $(PHYS_TIMEOUT) $(OPENROAD) -exit -no_splash -threads $(CHECK_THREADS) scripts/spare_report.tcl

.PHONY: spare-report spare-report-bad

define SPARE_RUN
$(call SPARE_REPORT,$(1),$(BUILD)/$(1)/final.def,$(SPARE_OUT)/$(1).rpt) > $(SPARE_OUT)/$(1).log 2>&1; \
line=$$(grep -h "^PASS  spare-report\|^FAIL  spare-report" $(SPARE_OUT)/$(1).log); \
echo "$${line:-FAIL  spare-report $(1): no verdict, see $(SPARE_OUT)/$(1).log}"; \
case "$$line" in PASS*) ;; *) failed=1 ;; esac;
endef

spare-report:
	@mkdir -p $(SPARE_OUT)
	@failed=0; $(foreach block,$(BLOCKS),$(call SPARE_RUN,$(block))) exit $$failed

# A top layout with one spare no longer FIXED must fail
spare-report-bad:
	@mkdir -p $(SPARE_OUT)/bad
	@sed '0,/^\( *- spare_[^ ]* [^ ]*\) + FIXED/s//\1 + PLACED/' $(BUILD)/dsb_top/final.def > $(SPARE_OUT)/bad/final.def
	@grep -q "^ *- spare_[^ ]* [^ ]* + PLACED" $(SPARE_OUT)/bad/final.def \
	  || { echo "FAIL  spare-report-bad: no spare found to unfix"; exit 1; }
	@! $(call SPARE_REPORT,dsb_top,$(SPARE_OUT)/bad/final.def,$(SPARE_OUT)/bad/dsb_top.rpt) \
	  > $(SPARE_OUT)/bad/dsb_top.log 2>&1 \
	  && grep -h "^FAIL  spare-report" $(SPARE_OUT)/bad/dsb_top.log \
	  && echo "PASS  spare-report-bad: the report fails a spare that is not FIXED"
