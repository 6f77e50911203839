# ============================================================================
# correlation.mk -- flow extraction against sign-off's parasitics
# ============================================================================
# Include after checks/checks.mk, whose sign-off folders it reads. Each
# level is extracted on the DEF that sign-off extracted, then timed once on
# each set of parasitics.

CORRELATION_OUT     ?= $(CHECK_OUT)/correlation
CORRELATION_LEVELS  := dsb_top dsb_bank
CORRELATION_CORNER  := slow_1p08V_125C
CORRELATION_LONG_UM ?= 300
CORRELATION_LIMIT   ?= 0.05
CORRELATION_JUDGED  ?= flow
# The ECO's sign-off folders carry a suffix to the level's name
CORRELATION_SUFFIX  ?=
CORRELATION_SIGNOFF  = $(PHYS_SIGNOFF)/$(1)$(CORRELATION_SUFFIX)

.PHONY: correlation correlation-bad

correlation: CHECK_THREADS := 4
correlation-bad: CHECK_THREADS := 4

# ----------------------------------------------------------------------------
# One level: flow, proposed and sign-off parasitics, then the comparison
# ----------------------------------------------------------------------------
define CORRELATION_RUN
level_failed=0; \
for variant in flow placer platform signoff; do \
  env BLOCK=$(1) PARASITICS=$$variant OUT_DIR=$(3) FLOW_DIR=$(FLOW_DIR) \
    LAYOUT=$(2)/layout/final.def SIGNOFF_SPEF=$(2)/parasitics/$(CORRELATION_CORNER).spef \
    SDC_FILES="$(SDC_DIR)/$(1)_func.sdc $(SDC_DIR)/$(1).sdc" \
    timeout $(PHYS_TIMEOUT) $(FLAT_TIMER) scripts/compare_extraction.tcl \
    > $(3)/$(1).$$variant.log 2>&1; \
  grep -h "^PASS  correlation\|^FAIL  correlation" $(3)/$(1).$$variant.log \
    || echo "FAIL  correlation $(1) $$variant: no verdict, see $(3)/$(1).$$variant.log"; \
  grep -q "^PASS  correlation" $(3)/$(1).$$variant.log || level_failed=1; \
done; \
if [ $$level_failed -eq 0 ]; then \
  python3 scripts/compare_spef.py --level $(1) --folder $(3) \
    --signoff-spef $(2)/parasitics/$(CORRELATION_CORNER).spef --long-um $(CORRELATION_LONG_UM) \
    --limit $(CORRELATION_LIMIT) --judged $(CORRELATION_JUDGED) > $(3)/$(1).rpt; \
  status=$$?; tail -1 $(3)/$(1).rpt; \
  [ $$status -eq 0 ] || level_failed=1; \
fi; \
[ $$level_failed -eq 0 ] || failed=1;
endef

correlation:
	@mkdir -p $(CORRELATION_OUT)
	@rm -f $(CORRELATION_OUT)/*.log $(CORRELATION_OUT)/*.rpt $(CORRELATION_OUT)/*.tsv $(CORRELATION_OUT)/*.spef
	@failed=0; \
	$(foreach level,$(CORRELATION_LEVELS),$(call CORRELATION_RUN,$(level),$(call CORRELATION_SIGNOFF,$(level)),$(CORRELATION_OUT))) \
	exit $$failed

# A sign-off folder without parasitics must fail
CORRELATION_BAD     := $(CORRELATION_OUT)/bad

correlation-bad:
	@rm -rf $(CORRELATION_BAD) && mkdir -p $(CORRELATION_BAD)/dsb_bank/layout $(CORRELATION_BAD)/out
	@cp $(BANK_SIGNOFF)/layout/final.def $(CORRELATION_BAD)/dsb_bank/layout/
	@failed=0; \
	$(call CORRELATION_RUN,dsb_bank,$(CORRELATION_BAD)/dsb_bank,$(CORRELATION_BAD)/out) \
	if [ $$failed -eq 1 ]; then echo "PASS  correlation-bad: a level without parasitics failed"; \
	else echo "FAIL  correlation-bad: a level without parasitics passed"; exit 1; fi

# ----------------------------------------------------------------------------
# Estimates before routing against the routed extraction
# ----------------------------------------------------------------------------
# On the build's final layouts: placement and global-route estimates of
# every signal net's wire capacitance against the extraction that sign-off
# makes of the same wires. A report: it measures what a level's
# ::estimate_capacitance takes, and fails only where it cannot run.
ESTIMATES_OUT       ?= $(CHECK_OUT)/estimates

.PHONY: estimate-correlation

estimate-correlation: CHECK_THREADS := 4

estimate-correlation:
	@mkdir -p $(ESTIMATES_OUT)
	@rm -f $(ESTIMATES_OUT)/*.log $(ESTIMATES_OUT)/*.txt
	@failed=0; \
	for level in $(CORRELATION_LEVELS); do \
	  env BLOCK=$$level BUILD_DIR=$(BUILD)/$$level FLOW_DIR=$(FLOW_DIR) \
	    SDC_FILES="$(BUILD)/$$level/func.sdc" OUT_FILE=$(ESTIMATES_OUT)/$$level.txt \
	    timeout $(PHYS_TIMEOUT) $(FLAT_TIMER) scripts/compare_estimates.tcl > $(ESTIMATES_OUT)/$$level.log 2>&1; \
	  grep -h "^DONE  estimates" $(ESTIMATES_OUT)/$$level.log \
	    || { echo "FAIL  estimates $$level: no result, see $(ESTIMATES_OUT)/$$level.log"; failed=1; }; \
	done; \
	exit $$failed
