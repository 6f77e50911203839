# ============================================================================
# antenna.mk -- strict antenna deck on the final layouts
# ============================================================================
# Build files are read here but never named as prerequisites, so that a
# check never starts the flow. A missing GDS fails the check.

BUILD            ?= build
KLAYOUT          ?= klayout
ANTENNA_OUT      ?= $(BUILD)/checks/antenna
ANTENNA_DECKS    ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_TIMEOUT  ?= 7200
ANTENNA_THREADS  ?= 1
ANTENNA_GDS_dsb_bank ?= $(BUILD)/dsb_bank/final.gds
ANTENNA_GDS_dsb_top  ?= $(BUILD)/dsb_top/final.gds

# A ratio up to 220 against the kit's limit of 200 (Ant.a, Ant.b) stands by
# project rule. The kit gives no such tolerance, so the summary still lists
# every ratio from 200 up.
ANTENNA_ALLOWED_RATIO ?= 220

ANTENNA_ENV = ANTENNA_DECK_DIR=$(ANTENNA_DECKS) ANTENNA_TIMEOUT=$(ANTENNA_TIMEOUT) \
              ANTENNA_THREADS=$(ANTENNA_THREADS) ANTENNA_ALLOWED_RATIO=$(ANTENNA_ALLOWED_RATIO) \
              KLAYOUT=$(KLAYOUT)

# Level, GDS, top cell
ANTENNA_RUN = env $(ANTENNA_ENV) scripts/antenna_strict.sh $(1) $(2) $(3) $(ANTENNA_OUT)/$(1)

.PHONY: antenna-strict antenna-strict-dsb_bank antenna-strict-dsb_top antenna-strict-bad

# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------
antenna-strict-dsb_bank antenna-strict-dsb_top: antenna-strict-%:
	@$(call ANTENNA_RUN,$*,$(ANTENNA_GDS_$*),$*)

# ----------------------------------------------------------------------------
# Both levels side by side
# ----------------------------------------------------------------------------
# Each run is single-threaded and the top's can take an hour, so the two
# start together whether or not make was given -j.
antenna-strict:
	@mkdir -p $(ANTENNA_OUT)
	@$(call ANTENNA_RUN,dsb_bank,$(ANTENNA_GDS_dsb_bank),dsb_bank) > $(ANTENNA_OUT)/dsb_bank.out 2>&1 & bank=$$!; \
	$(call ANTENNA_RUN,dsb_top,$(ANTENNA_GDS_dsb_top),dsb_top) > $(ANTENNA_OUT)/dsb_top.out 2>&1; top=$$?; \
	wait $$bank; bank=$$?; \
	cat $(ANTENNA_OUT)/dsb_bank.out $(ANTENNA_OUT)/dsb_top.out; \
	[ $$bank -eq 0 ] && [ $$top -eq 0 ]

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
# An inverter under a 600 um Metal2 wire, a second one whose diode joins only
# on Metal3 and a third with its diode on Metal2. The check must fail on the
# first two.
antenna-strict-bad:
	@mkdir -p $(ANTENNA_OUT)
	@python3 scripts/antenna_report.py --sample $(ANTENNA_OUT)/bad.gds \
	  --cells $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
	@! $(call ANTENNA_RUN,bad,$(ANTENNA_OUT)/bad.gds,antenna_sample)
