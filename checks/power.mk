# ============================================================================
# power.mk -- tables of the power integrity report
# ============================================================================
# Reads the variables of flow/flow.mk and checks/checks.mk, so it is
# included after them. Like the other checks it never starts the flow.

POWER_OUT       ?= $(CHECK_OUT)/power
POWER_RUN_BANK  ?= B6
POWER_RUN_TOP   ?= T18
POWER_CONFIG    ?= signoff/dsb_top.toml
MACRO_LEFS       = $(filter-out $(CELL_LEF),$(dsb_bank_LEFS) $(dsb_top_LEFS))

.PHONY: power-tables power-tables-bad power-doc

# ----------------------------------------------------------------------------
# Supply shapes of the layouts that sign-off analysed
# ----------------------------------------------------------------------------
define POWER_SHAPES
test -f $(2)/layout/final.def || { echo "FAIL  power-tables: missing $(2)/layout/final.def"; exit 1; }; \
env LAYOUT=$(2)/layout/final.def SHAPES_FILE=$(POWER_OUT)/$(1).shapes.tsv LEF_FILES="$(TECH_LEF) $($(1)_LEFS)" \
  timeout $(PHYS_TIMEOUT) $(OPENROAD) -exit -no_splash -threads $(CHECK_THREADS) scripts/supply_shapes.tcl \
  > $(POWER_OUT)/$(1).shapes.log 2>&1 \
  || { echo "FAIL  power-tables: supply shapes of $(1) not read, see $(POWER_OUT)/$(1).shapes.log"; exit 1; };
endef

# Arguments of the table script for a top and a partition sign-off folder
POWER_ARGS = --lef $(KIT_TECH_LEF) --route-lef $(TECH_LEF) \
  --level dsb_bank $(2) $(POWER_OUT)/dsb_bank.shapes.tsv --level dsb_top $(1) $(POWER_OUT)/dsb_top.shapes.tsv \
  --macro-lef $(MACRO_LEFS) --taps dsb_top $(POWER_CONFIG) --top dsb_top --bank dsb_bank \
  --trunk $(3) $(BUILD)/dsb_top/final.def

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
# The trunk table reads the trunk check's log, so that check runs first.
power-tables: trunk-check
	@mkdir -p $(POWER_OUT)
	@rm -f $(POWER_OUT)/*.rst
	@$(call POWER_SHAPES,dsb_top,$(TOP_SIGNOFF))
	@$(call POWER_SHAPES,dsb_bank,$(BANK_SIGNOFF))
	@timeout $(PHYS_TIMEOUT) python3 scripts/power_tables.py \
	  $(call POWER_ARGS,$(TOP_SIGNOFF),$(BANK_SIGNOFF),$(CHECK_OUT)/trunk.log) \
	  --run dsb_bank $(POWER_RUN_BANK) --run dsb_top $(POWER_RUN_TOP) --out $(POWER_OUT) \
	  > $(POWER_OUT)/power.rpt; \
	status=$$?; cat $(POWER_OUT)/power.rpt; \
	grep -q "^PASS  power-tables\|^FAIL  power-tables" $(POWER_OUT)/power.rpt \
	  || { echo "FAIL  power-tables: no verdict, exit status $$status"; exit 1; }; \
	exit $$status

# ----------------------------------------------------------------------------
# Tables of the power integrity report
# ----------------------------------------------------------------------------
# The report includes copies of the tables beside it, so that it reads the
# same without a build. Each copy keeps the line that names its maker.
POWER_TABLES    := limits workload em_dsb_bank em_dsb_top taps ir trunk

power-doc: power-tables
	@mkdir -p $(DOC_GENERATED)
	@for table in $(POWER_TABLES); do \
	  test -s $(POWER_OUT)/$$table.rst || { echo "FAIL  power-doc: missing $(POWER_OUT)/$$table.rst"; exit 1; }; \
	  cp $(POWER_OUT)/$$table.rst $(DOC_GENERATED)/power_$$table.rst || exit 1; \
	done; echo "PASS  power-doc: $(words $(POWER_TABLES)) tables copied to $(DOC_GENERATED)"

# ----------------------------------------------------------------------------
# Bad inputs: every case must print FAIL and stop with an error
# ----------------------------------------------------------------------------
# Each case spoils a fresh copy of the sign-off results, which is removed at
# the end. It needs the shapes and the trunk log of a run of power-tables.
BAD_OUT      := $(POWER_OUT)/bad
BAD_TOP      := $(BAD_OUT)/dsb_top
BAD_BANK     := $(BAD_OUT)/dsb_bank

define BAD_COPY
rm -rf $(2) && mkdir -p $(2)/layout $(2)/activity && \
cp -r $(1)/ir $(2)/ && cp $(1)/report.json $(2)/ && cp $(1)/activity/run.log $(2)/activity/ && \
cp $(1)/layout/final.def $(2)/layout/ || { echo "FAIL  power-tables-bad: cannot copy $(1)"; exit 1; };
endef

# Case name, spoiling command, check command
define BAD_CASE
$(call BAD_COPY,$(TOP_SIGNOFF),$(BAD_TOP)) $(call BAD_COPY,$(BANK_SIGNOFF),$(BAD_BANK)) \
cp $(CHECK_OUT)/trunk.log $(BAD_OUT)/trunk.log && $(2) && \
{ $(3) > $(BAD_OUT)/$(1).rpt 2>&1; status=$$?; \
  line=$$(grep -m1 "^FAIL" $(BAD_OUT)/$(1).rpt); \
  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "caught  $(1): $$line"; \
  else echo "FAIL  power-tables-bad: case $(1) was not caught (status $$status), see $(BAD_OUT)/$(1).rpt"; failed=1; fi; };
endef

BAD_TABLES = python3 scripts/power_tables.py $(call POWER_ARGS,$(BAD_TOP),$(BAD_BANK),$(BAD_OUT)/trunk.log) --out $(BAD_OUT)/tables
BAD_EM     = python3 scripts/check_em.py --lef $(KIT_TECH_LEF) --macro-lef $(MACRO_LEFS) \
             --level dsb_bank $(BAD_BANK) $(POWER_OUT)/dsb_bank.shapes.tsv
BAD_IR     = python3 scripts/check_ir_sum.py --top $(BAD_TOP) --bank $(BAD_BANK)

# Spoiling commands, kept apart because some hold commas
SPOIL_CURRENT = sed -i '2s/,[^,]*$$/,none/' $(BAD_TOP)/ir/VDD.current.csv
SPOIL_POWER   = sed -i '/"power_mw"/{n;s/"value": [0-9.eE+-]*/"value": 1000.0/}' $(BAD_TOP)/report.json
SPOIL_DROP    = sed -i '/"name": "drop\/VDD"/{n;n;s/"text": "[0-9.]*/"text": "1.6/}' $(BAD_TOP)/report.json
SPOIL_SRAM    = sed -i 's/ ( \* VDDARRAY! )//' $(BAD_BANK)/layout/final.def
SPOIL_TRUNK   = sed -i 's/^PASS  trunk-check/FAIL  trunk-check/' $(BAD_OUT)/trunk.log

power-tables-bad:
	@test -f $(POWER_OUT)/dsb_top.shapes.tsv -a -f $(POWER_OUT)/dsb_bank.shapes.tsv -a -f $(CHECK_OUT)/trunk.log \
	  || { echo "FAIL  power-tables-bad: run make power-tables first"; exit 1; }
	@mkdir -p $(BAD_OUT)
	@failed=0; \
	$(call BAD_CASE,current_unreadable,$(SPOIL_CURRENT),$(BAD_TABLES)) \
	$(call BAD_CASE,power_unbalanced,$(SPOIL_POWER),$(BAD_TABLES)) \
	$(call BAD_CASE,drop_over_limit,$(SPOIL_DROP),$(BAD_TABLES)) \
	$(call BAD_CASE,drop_sum_over_limit,$(SPOIL_DROP),$(BAD_IR)) \
	$(call BAD_CASE,sram_pin_unjoined,$(SPOIL_SRAM),$(BAD_EM)) \
	$(call BAD_CASE,trunk_unchecked,$(SPOIL_TRUNK),$(BAD_TABLES)) \
	rm -rf $(BAD_TOP) $(BAD_BANK); \
	if [ $$failed -eq 0 ]; then echo "PASS  power-tables-bad: every spoiled input was caught"; \
	else echo "FAIL  power-tables-bad: a spoiled input passed"; exit 1; fi
