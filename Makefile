# ============================================================================
# Makefile -- Bluethroat-DSB build entry
# ============================================================================

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include verify/verify.mk
include checks/checks.mk
include checks/handoff.mk
include checks/antenna.mk
include checks/boundary.mk
include checks/correlation.mk
include checks/power.mk
include doc/doc.mk

BLOCKS         := dsb_bank dsb_top
SIGNOFF        := signoff
SIGNOFF_JOBS   ?= 6
SIGNOFF_FLAGS  ?=

.PHONY: all ci model-test cases-check function-% early-% signoff signoff-%

# The placed layouts are kept as DEF for the utilization check, whose
# planted fault the top's sign-off runs
all: final-dsb_bank views-dsb_bank final-dsb_top views-dsb_top \
     $(foreach block,$(BLOCKS),$(BUILD)/$(block)/placed.def)

# ----------------------------------------------------------------------------
# Reference model and generated cases
# ----------------------------------------------------------------------------
model-test:
	python3 -m unittest discover -s model

# The cases are committed with their generator, so a fresh run must give the
# same files.
cases-check:
	python3 model/gen_cases.py > /dev/null
	git diff --exit-code --stat -- tests/cases

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------
# Function checks on the RTL: lock, design, bench, coverage and mutants
function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$*.function

# Constraints and taps on the placed design
early-%: $(BUILD)/%/placed.def
	$(SIGNOFF) run signoff/$*.toml --early $< -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$*.early

# Whole sign-off of one level, then of the next. SIGNOFF_FLAGS=--record
# writes the run's figures to runs/signoff.csv.
signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Every own check that the README's table names, on the layouts that the
# sign-off command has just read: flat timing, IR sum, EM, trunk and
# utilization (physical-checks), reset, scan shift and MBIST on the final
# netlists, the partition pins' boundary, the flow's correlation with
# sign-off and of the views with flat timing, the strict antenna deck, the
# spare cells and the flow check
OWN_CHECKS     := physical-checks check-reset-netlist scan-shift mbist-netlist \
                  boundary-check correlation compare-views antenna-strict spare-report flow-check

# The whole hand-off from the committed files: every level to GDS and views,
# the sign-off command at each level, then the own checks on their results.
# The top's fault check reads a snapshot of both levels' extraction and
# drop, which a copy of the project would not hold, so a short run of those
# two checks on the top comes first.
signoff: all handoff
	$(MAKE) signoff-dsb_bank
	$(SIGNOFF) run signoff/dsb_top.toml --only parasitics,ir -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/dsb_top.drop
	$(MAKE) signoff-snapshot TOP_SIGNOFF=$(BUILD)/signoff/dsb_top.drop
	$(MAKE) signoff-dsb_top
	$(MAKE) -k $(OWN_CHECKS) RESET_STAGE=final

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# RTL checks first, then the flow at full size through detailed routing,
# then the checks that read its layouts and netlists.
ci: model-test cases-check check-reset sim-lanes1 sim-latency sim-mbist-fault sim-mbist-reset \
    $(foreach block,$(BLOCKS),function-$(block)) ci-flow \
    $(foreach block,$(BLOCKS),early-$(block)) check-floorplan check-utilization \
    scan-shift mbist-netlist
