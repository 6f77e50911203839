# ============================================================================
# handoff.mk -- hand-off views of each level and their correlation
# ============================================================================
# The flow's results are read here but never named as prerequisites, so the
# hand-off never starts the flow. A missing result fails it.

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_LEVELS  := dsb_bank dsb_top
HANDOFF_THREADS ?= 4
HANDOFF_CMD      = $(PNR) -exit -no_splash -threads $(HANDOFF_THREADS)
COMMITTED_VIEWS ?= views
VIEW_CORNERS    := slow typ fast

.PHONY: handoff views-commit compare-views compare-views-bad

# ----------------------------------------------------------------------------
# Contents of a level's hand-off
# ----------------------------------------------------------------------------
# Each level's results come from its build folder; the ECO's hand-off names
# its own folders and the script that wrote its netlist
HANDOFF_BUILD_dsb_bank  ?= $(BUILD)/dsb_bank
HANDOFF_BUILD_dsb_top   ?= $(BUILD)/dsb_top
HANDOFF_WRITER_dsb_bank ?= $(FLOW_DIR)/dsb_bank/final.tcl
HANDOFF_WRITER_dsb_top  ?= $(FLOW_DIR)/dsb_top/final.tcl
HANDOFF_SOURCES  = $(addprefix $(HANDOFF_BUILD_$(1))/,final.odb final.def final.gds final.v scan_chains.txt)
HANDOFF_SCRIPTS  = $(FLOW_DIR)/common/views.tcl $(FLOW_DIR)/common/load.tcl $(FLOW_DIR)/common/extract.tcl $(FLOW_DIR)/$(1)/setup.tcl \
                   scripts/handoff_spef.tcl
# The committed views: abstract, timing views and constraints
VIEW_FILES       = $(1).lef $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib) \
                   $(foreach mode,$(MODES),$(1)_$(mode).sdc)
# The whole hand-off, which the netlist, layout and parasitics join; those
# stay out of the repository and are listed with their checksums
HANDOFF_FILES    = $(1).v $(1).gds $(1)_max.spef $(1)_min.spef $(1)_scan_chains.txt $(call VIEW_FILES,$(1))
# The top's views are written against the partition's hand-off views
HANDOFF_NEEDS_dsb_top := $(addprefix $(HANDOFF)/dsb_bank/,dsb_bank.lef $(foreach corner,$(VIEW_CORNERS),dsb_bank_$(corner).lib))

# A view starts with a line naming what wrote it, in place of the tool's own
VIEW_HEAD        = written by make handoff ($(1)), do not edit
define WITH_HEAD
{ echo "$(1)"; sed '1{/generated-by/d}' $(2); } > $(3)
endef

define HANDOFF_RULES
# Stamp of the level's results and scripts, rewritten only on a change
$(HANDOFF)/$(1)/work/inputs.sha: $(HANDOFF_NEEDS_$(1)) FORCE
	@mkdir -p $$(@D)
	@for file in $(call HANDOFF_SOURCES,$(1)); do \
	  test -s $$$$file || { echo "FAIL  handoff $(1): missing $$$$file"; exit 1; }; \
	done
	@sha256sum $(call HANDOFF_SOURCES,$(1)) $(call HANDOFF_SCRIPTS,$(1)) $(HANDOFF_NEEDS_$(1)) > $$@.new && \
	  { cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@; }

# The functional constraints without the clock port's driving cell and
# without case analysis, as the flow's own views are written
$(HANDOFF)/$(1)/work/views.sdc: $(call MODE_SDC_FILES,$(1),func)
	mkdir -p $$(@D)
	cat $$^ | grep -v -e "set_driving_cell" -e "set_case_analysis" > $$@

# Timing views, one session per corner, and the abstract with the slow one
$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF)/$(1)/work/inputs.sha $(HANDOFF)/$(1)/work/views.sdc
	env BUILD_DIR=$(HANDOFF_BUILD_$(1)) FLOW_DIR=$(FLOW_DIR) SDC_FILES=$(HANDOFF)/$(1)/work/views.sdc \
	  VIEW_DIR=$(HANDOFF)/$(1)/work CORNER=$$* BLOCK=$(1) STAGE=final BANK_VIEWS=$(HANDOFF)/dsb_bank \
	  $(HANDOFF_CMD) $(FLOW_DIR)/common/views.tcl > $(HANDOFF)/$(1)/work/$$*.log 2>&1 \
	  || { tail -30 $(HANDOFF)/$(1)/work/$$*.log; echo "FAIL  handoff $(1): $$* view not written"; exit 1; }
	$(call WITH_HEAD,/* $$(@F) $(call VIEW_HEAD,$(FLOW_DIR)/common/views.tcl) */,$(HANDOFF)/$(1)/work/$$(@F),$$@)

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/$(1)_slow.lib
	$(call WITH_HEAD,# $$(@F) $(call VIEW_HEAD,$(FLOW_DIR)/common/views.tcl),$(HANDOFF)/$(1)/work/$$(@F),$$@)

# The sign-off constraints of each mode, joined as the flow joins them
$(HANDOFF)/$(1)/$(1)_%.sdc: $(SDC_DIR)/$(1)_%.sdc $(SDC_DIR)/$(1).sdc
	mkdir -p $$(@D)
	$(call WITH_HEAD,# $$(@F) $(call VIEW_HEAD,checks/handoff.mk from $$^),$$^,$$@)

# Parasitics at maximum and minimum RC
$(HANDOFF)/$(1)/$(1)_max.spef $(HANDOFF)/$(1)/$(1)_min.spef &: $(HANDOFF)/$(1)/work/inputs.sha
	env BUILD_DIR=$(HANDOFF_BUILD_$(1)) FLOW_DIR=$(FLOW_DIR) BLOCK=$(1) BANK_VIEWS=$(HANDOFF)/dsb_bank \
	  WORK_DIR=$(HANDOFF)/$(1)/work SPEF_BASE=$(HANDOFF)/$(1)/$(1) \
	  $(HANDOFF_CMD) scripts/handoff_spef.tcl > $(HANDOFF)/$(1)/work/spef.log 2>&1 \
	  || { tail -30 $(HANDOFF)/$(1)/work/spef.log; echo "FAIL  handoff $(1): parasitics not written"; exit 1; }

# Layout and scan chains as the flow wrote them, and the netlist with a
# line naming the stage that wrote it
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF)/$(1)/work/inputs.sha
	cp $(HANDOFF_BUILD_$(1))/final.gds $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF)/$(1)/work/inputs.sha
	$(call WITH_HEAD,// $$(@F) $(call VIEW_HEAD,$(HANDOFF_WRITER_$(1))),$(HANDOFF_BUILD_$(1))/final.v,$$@)

$(HANDOFF)/$(1)/$(1)_scan_chains.txt: $(HANDOFF)/$(1)/work/inputs.sha
	cp $(HANDOFF_BUILD_$(1))/scan_chains.txt $$@

$(HANDOFF)/$(1)/$(1).sha256: $(addprefix $(HANDOFF)/$(1)/,$(call HANDOFF_FILES,$(1)))
	cd $(HANDOFF)/$(1) && sha256sum $(call HANDOFF_FILES,$(1)) > $(1).sha256
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call HANDOFF_RULES,$(level))))

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).sha256)
	@for level in $(HANDOFF_LEVELS); do \
	  (cd $(HANDOFF)/$$level && sha256sum --quiet -c $$level.sha256) \
	    || { echo "FAIL  handoff $$level: checksums do not match"; exit 1; }; \
	  echo "PASS  handoff $$level: $$(wc -l < $(HANDOFF)/$$level/$$level.sha256) files in $(HANDOFF)/$$level"; \
	done

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
# The abstract, the timing views and the constraints are committed. The
# netlist, layout and parasitics stay in the hand-off with their
# checksums.
views-commit: $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/,$(call VIEW_FILES,$(level))))
	@for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(COMMITTED_VIEWS)/$$level && \
	  for file in $(call VIEW_FILES,$${level}); do \
	    cp $(HANDOFF)/$$level/$$file $(COMMITTED_VIEWS)/$$level/$$file || exit 1; \
	  done; \
	  echo "views-commit: $(COMMITTED_VIEWS)/$$level refreshed from $(HANDOFF)/$$level"; \
	done

# ----------------------------------------------------------------------------
# Partition pins timed by Liberty and flat
# ----------------------------------------------------------------------------
# The top is timed once with the partition's view, as sign-off times it,
# and once with the partition's netlist and parasitics, on the hand-off's
# files. The slow corner reads maximum RC, the fast one minimum.
COMPARE_OUT     ?= $(HANDOFF)/correlation
COMPARE_MODE    ?= func
COMPARE_CORNERS := slow fast
CORNER_NAME_slow := slow_1p08V_125C
CORNER_NAME_fast := fast_1p32V_m40C
CORNER_RC_slow  := max
CORNER_RC_fast  := min

define COMPARE_RUN
env MODEL=$(3) MODE=$(1) CORNER=$(CORNER_NAME_$(2)) RESULT_DIR=$(COMPARE_OUT) \
  TOP_NETLIST=$(HANDOFF)/dsb_top/dsb_top.v TOP_SPEF=$(HANDOFF)/dsb_top/dsb_top_$(CORNER_RC_$(2)).spef \
  BANK_LIB=$(HANDOFF)/dsb_bank/dsb_bank_$(2).lib BANK_NETLIST=$(HANDOFF)/dsb_bank/dsb_bank.v \
  BANK_SPEF=$(or $(COMPARE_BANK_SPEF),$(HANDOFF)/dsb_bank/dsb_bank_$(CORNER_RC_$(2)).spef) \
  LIB_FILES="$(call FLAT_LIBS,$(CORNER_NAME_$(2)))" SDC_FILES="$(call MODE_SDC_FILES,dsb_top,$(1))" \
  TIMER_SETUP="$(TIMER_SETUP)" timeout $(PHYS_TIMEOUT) $(FLAT_TIMER) scripts/compare_views.tcl \
  > $(COMPARE_OUT)/$(1)_$(2).$(3).log 2>&1 \
  || { grep -h "^FAIL" $(COMPARE_OUT)/$(1)_$(2).$(3).log \
       || echo "FAIL  compare-views $(1) $(2) $(3): no verdict, see $(COMPARE_OUT)/$(1)_$(2).$(3).log"; exit 1; };
endef

compare-views: $(HANDOFF)/dsb_top/dsb_top.sha256 $(HANDOFF)/dsb_bank/dsb_bank.sha256
	@mkdir -p $(COMPARE_OUT)
	@$(foreach corner,$(COMPARE_CORNERS),$(call COMPARE_RUN,$(COMPARE_MODE),$(corner),liberty) \
	  $(call COMPARE_RUN,$(COMPARE_MODE),$(corner),flat) \
	  grep -h "^DONE" $(COMPARE_OUT)/$(COMPARE_MODE)_$(corner).flat.log;)

# A flat run with no partition parasitics must fail
compare-views-bad: $(HANDOFF)/dsb_top/dsb_top.sha256 $(HANDOFF)/dsb_bank/dsb_bank.sha256
	@mkdir -p $(COMPARE_OUT)/bad
	@! $(MAKE) --no-print-directory compare-views COMPARE_OUT=$(COMPARE_OUT)/bad \
	  COMPARE_BANK_SPEF=$(COMPARE_OUT)/bad/missing.spef
