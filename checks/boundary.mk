# ============================================================================
# boundary.mk -- partition pins against their port budget model
# ============================================================================
# Build files are read here but never named as prerequisites, so that a
# check never starts the flow. A missing input fails the check.

BOUNDARY_OUT       ?= $(CHECK_OUT)/boundary
BOUNDARY_MODE      ?= func
BOUNDARY_THREADS   ?= 4
# register: budgets count from the partition's reference register, as its
# constraints give them. clock_pin: from its clock pin, which is stricter.
BOUNDARY_REFERENCE ?= register
BOUNDARY_TOP_SDC    = $(SDC_DIR)/dsb_top_$(BOUNDARY_MODE).sdc $(SDC_DIR)/dsb_top.sdc
BOUNDARY_BANK_SDC   = $(SDC_DIR)/dsb_bank_$(BOUNDARY_MODE).sdc $(SDC_DIR)/dsb_bank.sdc

# Every budget at the slow corner, the transitions again at the fast one
BOUNDARY_SLOW      := slow_1p08V_125C
BOUNDARY_FAST      := fast_1p32V_m40C

.PHONY: boundary-check boundary-check-bad

boundary-check boundary-check-bad: CHECK_THREADS = $(BOUNDARY_THREADS)

# Corner, checks judged there, output folder, partition constraints
define BOUNDARY_RUN
env MODE=$(BOUNDARY_MODE) CORNER=$(1) JUDGED="$(2)" BUDGET_REFERENCE=$(BOUNDARY_REFERENCE) \
  RESULT_FILE=$(3)/$(BOUNDARY_MODE)_$(1).txt \
  TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v BANK_NETLIST=$(BANK_SIGNOFF)/layout/final.v \
  TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(1).spef BANK_SPEF=$(BANK_SIGNOFF)/parasitics/$(1).spef \
  LIB_FILES="$(call FLAT_LIBS,$(1))" TOP_SDC_FILES="$(BOUNDARY_TOP_SDC)" BANK_SDC_FILES="$(4)" \
  timeout $(PHYS_TIMEOUT) $(FLAT_TIMER) scripts/check_boundary.tcl > $(3)/$(BOUNDARY_MODE)_$(1).log 2>&1; \
grep -h "^PASS  boundary\|^FAIL  boundary" $(3)/$(BOUNDARY_MODE)_$(1).log \
  || echo "FAIL  boundary $(BOUNDARY_MODE) $(1): no verdict, see $(3)/$(BOUNDARY_MODE)_$(1).log";
endef

# ----------------------------------------------------------------------------
# Boundary of the routed top and its partitions
# ----------------------------------------------------------------------------
boundary-check:
	@mkdir -p $(BOUNDARY_OUT)
	@rm -f $(BOUNDARY_OUT)/*.log $(BOUNDARY_OUT)/*.txt
	@$(call BOUNDARY_RUN,$(BOUNDARY_SLOW),transition load timing,$(BOUNDARY_OUT),$(BOUNDARY_BANK_SDC)) \
	$(call BOUNDARY_RUN,$(BOUNDARY_FAST),transition,$(BOUNDARY_OUT),$(BOUNDARY_BANK_SDC))
	@passed=$$(cat $(BOUNDARY_OUT)/*.log | grep -c "^PASS  boundary"); \
	if [ "$$passed" -eq 2 ]; then \
	  echo "PASS  boundary: both corners within the budget model, tables in $(BOUNDARY_OUT)"; \
	else \
	  echo "FAIL  boundary: $$passed of 2 corners within the budget model, tables in $(BOUNDARY_OUT)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
# The partition constraints with a 5 fF output load instead of 250 fF, timed
# for load alone. The target passes only where the check fails on load.
BOUNDARY_BAD       := $(BOUNDARY_OUT)/bad

boundary-check-bad:
	@mkdir -p $(BOUNDARY_BAD)
	@rm -f $(BOUNDARY_BAD)/*.log $(BOUNDARY_BAD)/*.txt
	@sed 's/^set_load 0\.250 /set_load 0.005 /' $(SDC_DIR)/dsb_bank.sdc > $(BOUNDARY_BAD)/dsb_bank.sdc
	@grep -q "^set_load 0.005 " $(BOUNDARY_BAD)/dsb_bank.sdc \
	  || { echo "FAIL  boundary-check-bad: no set_load line to spoil in $(SDC_DIR)/dsb_bank.sdc"; exit 1; }
	@$(call BOUNDARY_RUN,$(BOUNDARY_SLOW),load,$(BOUNDARY_BAD),$(SDC_DIR)/dsb_bank_$(BOUNDARY_MODE).sdc $(BOUNDARY_BAD)/dsb_bank.sdc)
	@grep -q "^FAIL  boundary .*load [0-9]" $(BOUNDARY_BAD)/$(BOUNDARY_MODE)_$(BOUNDARY_SLOW).log
