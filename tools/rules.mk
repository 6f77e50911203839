# ============================================================================
# rules.mk -- tool rules that use the flow's variables
# ============================================================================

.PHONY: equiv-% eco-equiv

# ----------------------------------------------------------------------------
# Equivalence of the final netlist with the RTL
# ----------------------------------------------------------------------------
# Scan outputs leave both designs and scan_en is held low. The checker
# refuses paths through a symbolic link and inputs in its own folder, so it
# runs in the real folder with its inputs one level down. Its pulse rule
# finds no partner of its own for the registers that reset to 1, so the
# rule is off, and glitches on clocks and resets are left to timing.
EQUIV          := eqcheck
EQUIV_WALL_S   ?= 3600
EQUIV_PORTS    := scan_out
EQUIV_DIR       = $(BUILD)/$(1)/equiv
EQUIV_CLOCKS_dsb_top := clk tck

$(BUILD)/%/equiv.sha: $(BUILD)/%/final.v $$(call BLOCK_RTL,$$*) tools/rules.mk tools/remove_port.py FORCE
	@$(STAMP)

# A proof of a netlist against RTL in a folder of its own:
# $(1) folder, $(2) top, $(3) RTL files, $(4) netlist, $(5) Liberty files
define EQUIV_RUN
rm -rf $(1) && mkdir -p $(1)/in
$(SYNTH) ref --top $(2) $(foreach lib,$(5),--lib $(lib)) \
  $(foreach port,$(EQUIV_PORTS),--remove-port $(port)) \
  -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 \
  || { tail -20 $(1)/ref.log; exit 1; }
python3 tools/remove_port.py $(EQUIV_PORTS) < $(4) > $(1)/in/net.v
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(5),'$(abspath $(lib))'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(or $(EQUIV_CLOCKS_$(2)),clk),'$(clock)'))]"; \
  echo "constants: {scan_en: 0}"; \
  echo "control_rule: off"; \
  echo "report_json: equiv.json"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(1)/job.yaml
cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > equiv.log 2>&1 \
  || { tail -30 equiv.log; exit 1; }
tail -5 $(1)/equiv.log
endef

$(BUILD)/%/equiv.pass: $(BUILD)/%/equiv.sha
	$(call EQUIV_RUN,$(call EQUIV_DIR,$*),$*,$(call BLOCK_RTL,$*),$(BUILD)/$*/final.v,$($*_LIBS))
	touch $@

# The soft clamp patch on the synthesized netlist against the patched RTL
ECO_EQUIV_DIR   = $(BUILD)/eco/equiv
ECO_RTL         = $(addprefix $(BUILD)/eco/src/,$(dsb_bank_RTL))

$(BUILD)/eco/equiv.sha: $(BUILD)/eco/dsb_bank_synth.v $(ECO_PATCH) $(dsb_bank_RTL) tools/rules.mk tools/remove_port.py FORCE
	@$(STAMP)

$(BUILD)/eco/equiv.pass: $(BUILD)/eco/equiv.sha
	$(MAKE) --no-print-directory eco-source
	$(call EQUIV_RUN,$(ECO_EQUIV_DIR),dsb_bank,$(ECO_RTL),$(BUILD)/eco/dsb_bank_synth.v,$(dsb_bank_LIBS))
	touch $@

eco-equiv: $(BUILD)/eco/equiv.pass

equiv-%: $(BUILD)/%/equiv.pass ;
