# ============================================================================
# eco.mk -- soft-symbol clamp ECO on a patched copy
# ============================================================================
# Included after tools/tools.mk, flow/flow.mk and verify/verify.mk, whose
# simulator commands, kit models and BIST fault flag it takes.

ECO_DIR         := eco
ECO_BUILD       := $(abspath $(BUILD))/eco
ECO_SRC         := $(ECO_BUILD)/src
ECO_LOGS        := $(ECO_BUILD)/logs
ECO_PATCH       := $(abspath $(ECO_DIR)/soft_clamp.patch)
ECO_JUDGE       := python3 $(abspath $(ECO_DIR)/judge.py)
ECO_COPY        := rtl model tb tests designs verify
ECO_CASE        := soft_clamp
ECO_TIMEOUT     ?= 300
ECO_SIM         = timeout $(ECO_TIMEOUT) $(SIM_RUN) $(call SIM_DEFINE,FUNCTIONAL)

# The frozen RTL by default; any other folder of RTL can be given instead
ECO_UNPATCHED_RTL ?= $(ECO_BUILD)/frozen/rtl

.PHONY: eco-source eco-model-test eco-cases-check eco-sim eco-sim-unpatched eco-check
.NOTPARALLEL: eco-check

# ----------------------------------------------------------------------------
# Shared macros
# ----------------------------------------------------------------------------
# A missing simulator or tool fails the check that needs it
ECO_NEED_SIM     = test -n "$(SIM_RUN)" && command -v $(firstword $(SIM_RUN)) > /dev/null \
                   || { echo "$@ FAIL: no simulator command '$(firstword $(SIM_RUN))' (tools/tools.mk)"; exit 1; }

# File list of one RTL folder, package first, with the copy's kit cells
# $(1) RTL folder, $(2) list
ECO_FILELIST     = ls $(1)/dsb_pkg.sv > /dev/null && \
                   printf '%s\n' $(ECO_SRC)/verify/kit_cells.sv $(SRAM_MODELS) $(1)/dsb_pkg.sv \
                     $$(ls $(1)/*.sv | grep -v '/dsb_pkg\.sv$$') > $(2)

# Committed folders of HEAD, unpacked into a clean folder
# $(1) folder, $(2) paths
ECO_COMMITTED    = rm -rf $(1) && mkdir -p $(1) && \
                   git archive -o $(1).tar HEAD $(2) && tar -xf $(1).tar -C $(1) && rm $(1).tar

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The patch must apply with no offset or fuzz, so a hunk that lands on
# moved lines fails here rather than in the simulation.
eco-source:
	@command -v patch > /dev/null || { echo "$@ FAIL: no patch command"; exit 1; }
	@test -f $(ECO_PATCH) || { echo "$@ FAIL: $(ECO_PATCH) is missing"; exit 1; }
	@mkdir -p $(ECO_LOGS)
	@$(call ECO_COMMITTED,$(ECO_SRC),$(ECO_COPY)) || { echo "$@ FAIL: no committed tree to copy"; exit 1; }
	@cd $(ECO_SRC) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  < $(ECO_PATCH) > $(ECO_LOGS)/patch.log 2>&1 \
	  || { cat $(ECO_LOGS)/patch.log; echo "$@ FAIL: the patch does not apply"; exit 1; }
	@! grep -v "^patching file " $(ECO_LOGS)/patch.log \
	  || { echo "$@ FAIL: the patch does not apply cleanly"; exit 1; }
	@test -z "$$(find $(ECO_SRC) -name '*.rej' -o -name '*.orig')" \
	  || { echo "$@ FAIL: rejected hunks in $(ECO_SRC)"; exit 1; }
	@echo "$@ PASS: $$(grep -c '^patching file' $(ECO_LOGS)/patch.log) files patched in $(ECO_SRC)"

# ----------------------------------------------------------------------------
# Model and cases
# ----------------------------------------------------------------------------
eco-model-test: eco-source
	@cd $(ECO_SRC) && python3 -m unittest discover -s model > $(ECO_LOGS)/model_test.log 2>&1; \
	$(ECO_JUDGE) unittest --name $@ --log $(ECO_LOGS)/model_test.log --status $$?

# The generator writes into an empty tree beside the copy, so a case that
# it no longer makes shows up as well as one that differs.
eco-cases-check: eco-source
	@test -f $(ECO_SRC)/tests/cases/$(ECO_CASE)/expected.hex \
	  || { echo "$@ FAIL: the patched copy has no case $(ECO_CASE)"; exit 1; }
	@rm -rf $(ECO_BUILD)/regen && mkdir -p $(ECO_BUILD)/regen/tests/cases
	@cp -r $(ECO_SRC)/model $(ECO_BUILD)/regen/
	@python3 $(ECO_BUILD)/regen/model/gen_cases.py > $(ECO_LOGS)/gen_cases.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/gen_cases.log; echo "$@ FAIL: the generator stopped"; exit 1; }
	@grep -E "^  (training|tracking) [IQ]: " $(ECO_LOGS)/gen_cases.log \
	  || { echo "$@ FAIL: the generator reported no extremes of $(ECO_CASE)"; exit 1; }
	@diff -r $(ECO_SRC)/tests/cases $(ECO_BUILD)/regen/tests/cases > $(ECO_LOGS)/cases.diff \
	  || { diff -rq $(ECO_SRC)/tests/cases $(ECO_BUILD)/regen/tests/cases | head; \
	       echo "$@ FAIL: regenerated cases differ from the patched ones"; exit 1; }
	@echo "$@ PASS: $$(ls $(ECO_BUILD)/regen/tests/cases | wc -l) cases regenerated exactly"

# ----------------------------------------------------------------------------
# Simulation of the patched copy
# ----------------------------------------------------------------------------
# Every case of the bench's list at two lanes, the directed case among them,
# then one lane per bank and the BIST fault as sim-lanes1 and
# sim-mbist-fault run them. Each run is judged, and every miss is listed.
ECO_BENCH_CASES  = python3 -c 'import json, sys; \
                   print(" ".join(arg[6:] for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
                   $(ECO_SRC)/designs/dsb_top.json

eco-sim: eco-source
	@$(ECO_NEED_SIM)
	@$(call ECO_FILELIST,$(ECO_SRC)/rtl,$(ECO_BUILD)/patched.f)
	@rm -rf $(ECO_BUILD)/lanes1 && cp -r $(ECO_SRC)/rtl $(ECO_BUILD)/lanes1
	@sed -i 's/\(localparam int LANES *= *\)[0-9][0-9]*;/\11;/' $(ECO_BUILD)/lanes1/dsb_pkg.sv
	@grep -q "localparam int LANES *= *1;" $(ECO_BUILD)/lanes1/dsb_pkg.sv \
	  || { echo "$@ FAIL: LANES not set to 1"; exit 1; }
	@$(call ECO_FILELIST,$(ECO_BUILD)/lanes1,$(ECO_BUILD)/lanes1.f)
	@cases=$$($(ECO_BENCH_CASES)) || { echo "$@ FAIL: no case list in the design description"; exit 1; }; \
	echo " $$cases " | grep -q " $(ECO_CASE) " || { echo "$@ FAIL: $(ECO_CASE) is not in the bench's list"; exit 1; }; \
	misses=""; \
	runs=0; \
	for name in $$cases; do \
	  runs=$$((runs + 1)); \
	  reach=$$(test $$name = $(ECO_CASE) && echo --reach); \
	  (cd $(ECO_SRC) && $(ECO_SIM) $(call SIM_FILELIST,$(ECO_BUILD)/patched.f) tb/dsb_tb.sv \
	    $(call SIM_TOPS,dsb_tb) +test=$$name > $(ECO_LOGS)/sim_$$name.log 2>&1); status=$$?; \
	  test $$name = mbist && mbist_status=$$status; \
	  $(ECO_JUDGE) bench $$reach --name "$@ $$name" --log $(ECO_LOGS)/sim_$$name.log --status $$status \
	    || misses="$$misses $$name"; \
	done; \
	(cd $(ECO_SRC) && $(ECO_SIM) $(call SIM_FILELIST,$(ECO_BUILD)/lanes1.f) tb/dsb_tb.sv \
	  $(call SIM_TOPS,dsb_tb) +test=single_lane +lanes=1 +trace > $(ECO_LOGS)/sim_lanes1.log 2>&1); status=$$?; \
	$(ECO_JUDGE) bench --name "$@ single_lane" --log $(ECO_LOGS)/sim_lanes1.log --status $$status \
	  || misses="$$misses single_lane"; \
	python3 $(ECO_SRC)/verify/judge.py lanes1 --name "$@ lanes1" --log $(ECO_LOGS)/sim_lanes1.log \
	  --status $$status || misses="$$misses lanes1"; \
	(cd $(ECO_SRC) && $(ECO_SIM) $(call SIM_FILELIST,$(ECO_BUILD)/patched.f) tb/dsb_tb.sv \
	  verify/mbist_fault.sv $(call SIM_TOPS,dsb_tb dsb_mbist_fault) +test=mbist \
	  > $(ECO_LOGS)/mbist_fault.log 2>&1); fault=$$?; \
	python3 $(ECO_SRC)/verify/judge.py mbist-fault --name "$@ mbist-fault" --flag $(MBIST_FAULT_FLAG) \
	  --log $(ECO_LOGS)/sim_mbist.log --status $${mbist_status:-1} --log $(ECO_LOGS)/mbist_fault.log --status $$fault \
	  || misses="$$misses mbist-fault"; \
	test -z "$$misses" || { echo "$@ FAIL:$$misses"; exit 1; }; \
	echo "$@ PASS: $$runs cases at two lanes, single_lane at one lane and the BIST fault"

# ----------------------------------------------------------------------------
# Directed case on the frozen RTL
# ----------------------------------------------------------------------------
# Passes only when the frozen RTL fails the directed case with -128 or a
# mismatch. With ECO_UNPATCHED_RTL=$(ECO_SRC)/rtl it must fail.
eco-sim-unpatched: eco-source
	@$(ECO_NEED_SIM)
	@$(call ECO_COMMITTED,$(ECO_BUILD)/frozen,rtl) || { echo "$@ FAIL: no committed RTL"; exit 1; }
	@$(call ECO_FILELIST,$(abspath $(ECO_UNPATCHED_RTL)),$(ECO_BUILD)/unpatched.f) \
	  || { echo "$@ FAIL: no RTL in $(ECO_UNPATCHED_RTL)"; exit 1; }
	@cd $(ECO_SRC) && $(ECO_SIM) $(call SIM_FILELIST,$(ECO_BUILD)/unpatched.f) tb/dsb_tb.sv \
	  $(call SIM_TOPS,dsb_tb) +test=$(ECO_CASE) > $(ECO_LOGS)/unpatched.log 2>&1; \
	$(ECO_JUDGE) unpatched --name "$@ ($(ECO_UNPATCHED_RTL))" --log $(ECO_LOGS)/unpatched.log --status $$?

eco-check: eco-model-test eco-cases-check eco-sim eco-sim-unpatched
