# RELEASE 1.1 TESTBENCH RUNS
# Every run of the 1.1 design file, on the patched sources in
# build/beckum_rcf_1_1/src, with the command lines of sim.mk: make
# sim-beckum_rcf_1_1 runs them four-state in Poppy, make
# sim-verilator-beckum_rcf_1_1 in Verilator as the sign-off command builds it.
ECO_DESIGN := $(DESIGNS)/beckum_rcf_1_1.json
ECO_SIM_DIR := build/beckum_rcf_1_1/sim
ECO_SIM_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace("+", "").replace("=", "-").replace(" ", "_") for a in json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))')
eco_sim_plusargs = $(shell python3 -c 'import json, sys; print({a.replace("+", "").replace("=", "-").replace(" ", "_"): a for a in json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]}[sys.argv[1]])' $(1))

$(ECO_SIM_DIR)/files.f: $(ECO_DESIGN) $$(ECO_SOURCES) FORCE
	@mkdir -p $(@D)
	python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); print("\n".join(d["files"] + "$(SIM_CELLS)".split() + ["$(SIM_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v", "$(SIM_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"] + d["bench"]["files"]))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# FOUR-STATE RUNS
.PHONY: sim-beckum_rcf_1_1
sim-beckum_rcf_1_1: $$(foreach run,$$(ECO_SIM_RUNS),$(ECO_SIM_DIR)/poppy/$$(run).pass)

$(ECO_SIM_DIR)/poppy/%.pass: $(ECO_SIM_DIR)/files.f $$(shell cat $(ECO_SIM_DIR)/files.f 2>/dev/null)
	@mkdir -p $(@D)
	timeout 1200 poppy sim -f $(ECO_SIM_DIR)/files.f +define+FUNCTIONAL --timescale 1ns/1ps --top beckum_rcf_tb \
	  --seed 1 --threads 1 --build-threads $(THREADS) --cache $(ECO_SIM_DIR)/poppy/cache \
	  $(call eco_sim_plusargs,$*) +period_ns=$(SIM_PERIOD) > $(ECO_SIM_DIR)/poppy/$*.log 2>&1 || { tail -20 $(ECO_SIM_DIR)/poppy/$*.log; exit 1; }
	$(call check_bench_log,$(ECO_SIM_DIR)/poppy/$*.log)
	touch $@

# VERILATOR RUNS
.PHONY: sim-verilator-beckum_rcf_1_1
sim-verilator-beckum_rcf_1_1: $$(foreach run,$$(ECO_SIM_RUNS),$(ECO_SIM_DIR)/verilator/$$(run).pass)

$(ECO_SIM_DIR)/verilator/sim: $(ECO_SIM_DIR)/files.f $$(shell cat $(ECO_SIM_DIR)/files.f 2>/dev/null)
	@mkdir -p $(@D)
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	  --top-module beckum_rcf_tb -f $(ECO_SIM_DIR)/files.f --Mdir $(ECO_SIM_DIR)/verilator/obj -o ../sim > $(ECO_SIM_DIR)/verilator/build.log 2>&1 \
	  || { grep -m 20 "%Error" $(ECO_SIM_DIR)/verilator/build.log; exit 1; }

$(ECO_SIM_DIR)/verilator/%.pass: $(ECO_SIM_DIR)/verilator/sim
	$(ECO_SIM_DIR)/verilator/sim $(call eco_sim_plusargs,$*) +period_ns=$(SIM_PERIOD) > $(ECO_SIM_DIR)/verilator/$*.log 2>&1 || true
	$(call check_bench_log,$(ECO_SIM_DIR)/verilator/$*.log)
	touch $@

# BAD INPUT
# The pf_enable run on a copy of the 1.1 sources whose enables act one half
# late. It passes here only if the run fails at a half after an in-band write.
ECO_CASE := build/beckum_rcf_1_1/cases/pf_enable

.PHONY: check-cases-beckum_rcf_1_1
check-cases-beckum_rcf_1_1: $(ECO_SIM_DIR)/files.f tests/cases/pf_enable_one_half_late.patch
	rm -rf $(ECO_CASE)
	mkdir -p $(ECO_CASE)/rtl
	cp $(ECO_SRC)/rtl/rcf_passfail_out.sv $(ECO_CASE)/rtl/
	patch -s $(ECO_CASE)/rtl/rcf_passfail_out.sv tests/cases/pf_enable_one_half_late.patch
	sed 's#^$(ECO_SRC)/rtl/rcf_passfail_out.sv$$#$(ECO_CASE)/rtl/rcf_passfail_out.sv#' $(ECO_SIM_DIR)/files.f > $(ECO_CASE)/files.f
	grep -qx '$(ECO_CASE)/rtl/rcf_passfail_out.sv' $(ECO_CASE)/files.f
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	  --top-module beckum_rcf_tb -f $(ECO_CASE)/files.f --Mdir $(ECO_CASE)/obj -o ../sim > $(ECO_CASE)/build.log 2>&1 \
	  || { grep -m 20 "%Error" $(ECO_CASE)/build.log; exit 1; }
	$(ECO_CASE)/sim +test=pf_enable +period_ns=$(SIM_PERIOD) > $(ECO_CASE)/run.log 2>&1 || true
	@if grep -v "^- " $(ECO_CASE)/run.log | tail -1 | grep -qx "BENCH PASS"; then echo "pf_enable: the run passed a bad input"; exit 1; fi
	@grep -q "ERROR pf_enable_inband_next_half" $(ECO_CASE)/run.log \
	  || { tail -5 $(ECO_CASE)/run.log; echo "pf_enable: failed without 'ERROR pf_enable_inband_next_half'"; exit 1; }
	@grep -m 3 "ERROR" $(ECO_CASE)/run.log
	@echo "pf_enable: failed as expected"
