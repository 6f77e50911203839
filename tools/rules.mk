# ============================================================================
# rules.mk -- tool rules that use the flow's variables
# ============================================================================

.PHONY: equiv-%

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

$(BUILD)/%/equiv.pass: $(BUILD)/%/equiv.sha
	rm -rf $(call EQUIV_DIR,$*) && mkdir -p $(call EQUIV_DIR,$*)/in
	$(SYNTH) ref --top $* $(foreach lib,$($*_LIBS),--lib $(lib)) \
	  $(foreach port,$(EQUIV_PORTS),--remove-port $(port)) \
	  -o $(call EQUIV_DIR,$*)/in/ref.v $(call BLOCK_RTL,$*) > $(call EQUIV_DIR,$*)/ref.log 2>&1 \
	  || { tail -20 $(call EQUIV_DIR,$*)/ref.log; exit 1; }
	python3 tools/remove_port.py $(EQUIV_PORTS) < $(BUILD)/$*/final.v > $(call EQUIV_DIR,$*)/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$($*_LIBS),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(or $(EQUIV_CLOCKS_$*),clk),'$(clock)'))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "report_json: equiv.json"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(call EQUIV_DIR,$*)/job.yaml
	cd $$(realpath $(call EQUIV_DIR,$*)) && $(EQUIV) --config job.yaml > equiv.log 2>&1 \
	  || { tail -30 equiv.log; exit 1; }
	tail -5 $(call EQUIV_DIR,$*)/equiv.log
	touch $@

equiv-%: $(BUILD)/%/equiv.pass ;
