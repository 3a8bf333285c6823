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
