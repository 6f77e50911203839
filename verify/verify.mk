# ============================================================================
# verify.mk -- make rules for the simulation checks
# ============================================================================
# Simulator commands come from tools/tools.mk, paths from flow/flow.mk.

VERIFY_DIR      := verify
VERIFY_BUILD    := $(BUILD)/verify
YOSYS           ?= yosys
CHECK_TIMEOUT   ?= 1200
JUDGE           := python3 $(VERIFY_DIR)/judge.py
SIM_CHECK        = timeout $(CHECK_TIMEOUT) $(SIM_RUN) $(call SIM_DEFINE,FUNCTIONAL)

SRAM_MODELS     := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(call SRAM_512,verilog,.v) $(call SRAM_256,verilog,.v)
CELL_MODELS     := $(VERIFY_BUILD)/cells/sg13g2_stdcell.v
BENCH           := tb/dsb_tb.sv

# Netlist stages: synthesized for the reset check, final for the others
NETLIST_DIR     ?= $(BUILD)
RESET_STAGE     ?= synth
MBIST_STAGE     ?= final
SCAN_STAGE      ?= final
CHAIN_ORDER      = $(BUILD)/$(1)/scan_chains.txt

# The fault in mbist_fault.sv: bank 2, macro 2, port B
MBIST_FAULT_FLAG := 21

# Bench cases for sim-tests, in the simulator on the RTL of RTL_DIR
SIM_TESTS       ?= history_burst latency_close mbist_reset tap_update
# Cases of one lane per bank beside single_lane
LANES1_TESTS    := history_burst_lanes1 latency_close_lanes1 offset_lead_lanes1

.PHONY: check-reset check-reset-netlist sim-lanes1 sim-latency sim-mbist-fault sim-mbist-reset sim-tests mbist-netlist scan-shift

# Both netlists of a stage, or a failed check that names the missing one
# $(1) stage, $(2) check name, $(3) stage variable
NEED_NETLISTS    = for netlist in $(NETLIST_DIR)/dsb_bank/$(1).v $(NETLIST_DIR)/dsb_top/$(1).v; do \
                     test -f $$netlist || { echo "$(2) FAIL: $$netlist is missing (build it, or set $(3))"; exit 1; }; \
                   done

# ----------------------------------------------------------------------------
# File lists and models
# ----------------------------------------------------------------------------
# The RTL lists are written afresh each time, as RTL_DIR may change between
# runs (for example RTL_DIR=../main/rtl).
$(VERIFY_BUILD)/rtl.f: $(RTL_FILES) $(VERIFY_DIR)/kit_cells.sv $(VERIFY_DIR)/verify.mk FORCE
	mkdir -p $(VERIFY_BUILD)
	printf '%s\n' $(VERIFY_DIR)/kit_cells.sv $(SRAM_MODELS) $(RTL_FILES) > $@

# Function-level models of every kit cell but the clock gates
$(CELL_MODELS): $(call CELL_LIB,typ_1p20V_25C)
	mkdir -p $(dir $@)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# The netlists are listed, not made: a missing one fails its check. The
# list is written afresh each time, as NETLIST_DIR may change between runs.
$(VERIFY_BUILD)/gate_%.f: $(CELL_MODELS) $(VERIFY_DIR)/gate_clock_cells.v FORCE
	printf '%s\n' $(CELL_MODELS) $(VERIFY_DIR)/gate_clock_cells.v $(SRAM_MODELS) \
	  $(NETLIST_DIR)/dsb_bank/$*.v $(NETLIST_DIR)/dsb_top/$*.v > $@

# ----------------------------------------------------------------------------
# Reset from all-X
# ----------------------------------------------------------------------------
check-reset: $(VERIFY_BUILD)/rtl.f $(VERIFY_DIR)/reset_tb.sv
	@$(SIM_CHECK) $(call SIM_FILELIST,$<) $(VERIFY_DIR)/reset_tb.sv $(call SIM_TOPS,dsb_reset_tb) \
	  > $(VERIFY_BUILD)/check_reset.log 2>&1; \
	$(JUDGE) reset --name $@ --log $(VERIFY_BUILD)/check_reset.log --status $$?

check-reset-netlist: $(VERIFY_BUILD)/gate_$(RESET_STAGE).f $(VERIFY_DIR)/reset_tb.sv
	@$(call NEED_NETLISTS,$(RESET_STAGE),$@,RESET_STAGE)
	@$(SIM_CHECK) $(SIM_NO_TIMING) $(call SIM_FILELIST,$<) $(VERIFY_DIR)/reset_tb.sv $(call SIM_TOPS,dsb_reset_tb) \
	  > $(VERIFY_BUILD)/check_reset_$(RESET_STAGE).log 2>&1; \
	$(JUDGE) reset --name "$@ ($(RESET_STAGE))" --log $(VERIFY_BUILD)/check_reset_$(RESET_STAGE).log --status $$?

# ----------------------------------------------------------------------------
# One lane per bank
# ----------------------------------------------------------------------------
LANES1_RTL      := $(VERIFY_BUILD)/lanes1

$(LANES1_RTL)/rtl.f: $(RTL_FILES) $(VERIFY_DIR)/kit_cells.sv $(VERIFY_DIR)/verify.mk FORCE
	rm -rf $(LANES1_RTL)
	mkdir -p $(LANES1_RTL)
	cp $(RTL_FILES) $(LANES1_RTL)/
	sed -i 's/\(localparam int LANES *= *\)[0-9][0-9]*;/\11;/' $(LANES1_RTL)/dsb_pkg.sv
	grep -q "localparam int LANES *= *1;" $(LANES1_RTL)/dsb_pkg.sv
	printf '%s\n' $(VERIFY_DIR)/kit_cells.sv $(SRAM_MODELS) \
	  $(addprefix $(LANES1_RTL)/,$(notdir $(RTL_FILES))) > $@

sim-lanes1: $(LANES1_RTL)/rtl.f $(BENCH)
	@$(SIM_CHECK) $(call SIM_FILELIST,$<) $(BENCH) $(call SIM_TOPS,dsb_tb) +test=single_lane +lanes=1 +trace \
	  > $(VERIFY_BUILD)/sim_lanes1.log 2>&1; \
	judged="--log $(VERIFY_BUILD)/sim_lanes1.log --status $$?"; \
	for test in $(LANES1_TESTS); do \
	  $(SIM_CHECK) $(call SIM_FILELIST,$<) $(BENCH) $(call SIM_TOPS,dsb_tb) +test=$$test +lanes=1 \
	    > $(VERIFY_BUILD)/sim_$$test.log 2>&1; \
	  judged="$$judged --log $(VERIFY_BUILD)/sim_$$test.log --status $$?"; \
	done; \
	$(JUDGE) lanes1 --name $@ $$judged

# ----------------------------------------------------------------------------
# Idle latency with the last chip close behind the one before
# ----------------------------------------------------------------------------
# Every lane, slot, spacing and start phase: latency_spacing on the RTL and
# latency_spacing_lanes1 on the copy with one lane per bank. Both runs are
# judged before the verdict. Each entry is case:file list:lanes.
LATENCY_RUNS    := latency_spacing:$(VERIFY_BUILD)/rtl.f:2 \
                   latency_spacing_lanes1:$(LANES1_RTL)/rtl.f:1

sim-latency: $(VERIFY_BUILD)/rtl.f $(LANES1_RTL)/rtl.f $(BENCH)
	@failed=0; verdicts=""; \
	for run in $(LATENCY_RUNS); do \
	  test=$${run%%:*}; lanes=$${run##*:}; files=$${run#*:}; files=$${files%:*}; \
	  $(SIM_CHECK) $(call SIM_FILELIST,$$files) $(BENCH) $(call SIM_TOPS,dsb_tb) +test=$$test +lanes=$$lanes \
	    > $(VERIFY_BUILD)/sim_$$test.log 2>&1; status=$$?; \
	  worst=$$(sed -n 's/^FIGURE idle_latency_cycles //p' $(VERIFY_BUILD)/sim_$$test.log); \
	  if verdict=$$($(JUDGE) bench --name $$test --log $(VERIFY_BUILD)/sim_$$test.log --status $$status); then \
	    verdict="$$test at most $$worst cycles"; \
	  else \
	    failed=1; verdict="$$test: $${verdict#*: run: }"; \
	  fi; \
	  verdicts="$$verdicts$${verdicts:+; }$$verdict"; \
	done; \
	if [ $$failed = 0 ]; then echo "$@ PASS: $$verdicts"; else echo "$@ FAIL: $$verdicts"; exit 1; fi

# ----------------------------------------------------------------------------
# Memory BIST
# ----------------------------------------------------------------------------
sim-mbist-fault: $(VERIFY_BUILD)/rtl.f $(BENCH) $(VERIFY_DIR)/mbist_fault.sv
	@$(SIM_CHECK) $(call SIM_FILELIST,$<) $(BENCH) $(call SIM_TOPS,dsb_tb) +test=mbist \
	  > $(VERIFY_BUILD)/mbist_clean.log 2>&1; clean=$$?; \
	$(SIM_CHECK) $(call SIM_FILELIST,$<) $(BENCH) $(VERIFY_DIR)/mbist_fault.sv \
	  $(call SIM_TOPS,dsb_tb dsb_mbist_fault) +test=mbist > $(VERIFY_BUILD)/mbist_fault.log 2>&1; fault=$$?; \
	$(JUDGE) mbist-fault --name $@ --flag $(MBIST_FAULT_FLAG) \
	  --log $(VERIFY_BUILD)/mbist_clean.log --status $$clean --log $(VERIFY_BUILD)/mbist_fault.log --status $$fault

# rst_n 0 to 15 cycles after a run, clean and with the fault: every run
# must read done and the flags of a run without rst_n
sim-mbist-reset: $(VERIFY_BUILD)/rtl.f $(BENCH) $(VERIFY_DIR)/mbist_fault.sv
	@$(SIM_CHECK) $(call SIM_FILELIST,$<) $(BENCH) $(call SIM_TOPS,dsb_tb) +test=mbist_reset_sweep \
	  > $(VERIFY_BUILD)/mbist_reset_clean.log 2>&1; clean=$$?; \
	$(SIM_CHECK) $(call SIM_FILELIST,$<) $(BENCH) $(VERIFY_DIR)/mbist_fault.sv \
	  $(call SIM_TOPS,dsb_tb dsb_mbist_fault) +test=mbist_reset_sweep > $(VERIFY_BUILD)/mbist_reset_fault.log 2>&1; fault=$$?; \
	$(JUDGE) mbist-reset --name $@ --flag $(MBIST_FAULT_FLAG) \
	  --log $(VERIFY_BUILD)/mbist_reset_clean.log --status $$clean --log $(VERIFY_BUILD)/mbist_reset_fault.log --status $$fault

mbist-netlist: $(VERIFY_BUILD)/gate_$(MBIST_STAGE).f $(BENCH) $(VERIFY_DIR)/power_up.sv
	@$(call NEED_NETLISTS,$(MBIST_STAGE),$@,MBIST_STAGE)
	@$(SIM_CHECK) $(SIM_NO_TIMING) $(call SIM_FILELIST,$<) $(BENCH) $(VERIFY_DIR)/power_up.sv \
	  $(call SIM_TOPS,dsb_tb dsb_power_up) +test=mbist > $(VERIFY_BUILD)/mbist_$(MBIST_STAGE).log 2>&1; \
	$(JUDGE) mbist-netlist --name "$@ ($(MBIST_STAGE))" --log $(VERIFY_BUILD)/mbist_$(MBIST_STAGE).log --status $$?

# ----------------------------------------------------------------------------
# Bench cases in the simulator
# ----------------------------------------------------------------------------
# For example: make sim-tests RTL_DIR=../main/rtl SIM_TESTS="history_burst tap_update"
sim-tests: $(VERIFY_BUILD)/rtl.f $(BENCH)
	@failed=0; \
	for test in $(SIM_TESTS); do \
	  $(SIM_CHECK) $(call SIM_FILELIST,$<) $(BENCH) $(call SIM_TOPS,dsb_tb) +test=$$test \
	    > $(VERIFY_BUILD)/test_$$test.log 2>&1; status=$$?; \
	  $(JUDGE) bench --name "$@ $$test" --log $(VERIFY_BUILD)/test_$$test.log --status $$status || failed=1; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Netlists of earlier layout stages
# ----------------------------------------------------------------------------
# For example: make build/verify/netlists/dsb_bank/place.v, then run a check
# with NETLIST_DIR=build/verify/netlists and its stage set to place.
$(VERIFY_BUILD)/netlists/%.v: $(VERIFY_DIR)/def_to_verilog.tcl FORCE
	test -f $(BUILD)/$*.def
	mkdir -p $(@D)
	env LEF_FILES="$(TECH_LEF) $($(patsubst %/,%,$(dir $*))_LEFS)" DEF_FILE=$(BUILD)/$*.def OUT_FILE=$@ \
	  $(OPENROAD) -exit -no_splash -threads 1 $(VERIFY_DIR)/def_to_verilog.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
scan-shift: $(VERIFY_BUILD)/gate_$(SCAN_STAGE).f $(VERIFY_DIR)/scan_tb.sv $(VERIFY_DIR)/chain_lengths.py
	@$(call NEED_NETLISTS,$(SCAN_STAGE),$@,SCAN_STAGE)
	@lengths=$$(python3 $(VERIFY_DIR)/chain_lengths.py $(call CHAIN_ORDER,dsb_bank) $(call CHAIN_ORDER,dsb_top) 2>&1) \
	  || { echo "$@ FAIL: $$lengths"; exit 1; }; \
	$(SIM_CHECK) $(SIM_NO_TIMING) $(call SIM_FILELIST,$<) $(VERIFY_DIR)/scan_tb.sv $(call SIM_TOPS,dsb_scan_tb) $$lengths \
	  > $(VERIFY_BUILD)/scan_shift_$(SCAN_STAGE).log 2>&1; \
	$(JUDGE) scan --name "$@ ($(SCAN_STAGE))" --log $(VERIFY_BUILD)/scan_shift_$(SCAN_STAGE).log --status $$?
