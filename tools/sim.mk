# TESTBENCH RUNS
# Every run of the top testbench, as listed in the top's design file, in the
# four-state simulator (make sim) and in Verilator as the sign-off command
# builds it (make sim-verilator). A run passes only when its last line is
# BENCH PASS, not counting the summary lines that Verilator adds after it.
# SIM_LEVEL=beckum_rcf_1k runs the 1K top's testbench, with its own SRAM
# model, into a folder of its own. The 1.0 top keeps build/sim.
SIM_LEVEL ?= beckum_rcf
SIM_SRAM_beckum_rcf_1k := RM_IHPSG13_2P_1024x32_c2_bm_bist
SIM_SRAM_MASTER := $(or $(SIM_SRAM_$(SIM_LEVEL)),RM_IHPSG13_2P_512x32_c2_bm_bist)
SIM_DIR := build/sim$(if $(filter-out beckum_rcf,$(SIM_LEVEL)),_$(SIM_LEVEL))
SIM_SRAM := $(KIT)/sg13g2_sram/verilog
SIM_CELLS := tb/cells/sg13g2_slgcp_1.v tb/cells/sg13g2_mux2_2.v
SIM_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace("+", "").replace("=", "-").replace(" ", "_") for a in json.load(open("$(DESIGNS)/$(SIM_LEVEL).json"))["bench"]["plusargs"]))')
sim_plusargs = $(shell python3 -c 'import json, sys; print({a.replace("+", "").replace("=", "-").replace(" ", "_"): a for a in json.load(open("$(DESIGNS)/$(SIM_LEVEL).json"))["bench"]["plusargs"]}[sys.argv[1]])' $(1))
SIM_PERIOD := 8.474

$(SIM_DIR)/files.f: $(DESIGNS)/$(SIM_LEVEL).json FORCE
	@mkdir -p $(@D)
	python3 -c 'import json; d = json.load(open("$(DESIGNS)/$(SIM_LEVEL).json")); print("\n".join(d["files"] + "$(SIM_CELLS)".split() + ["$(SIM_SRAM)/$(SIM_SRAM_MASTER).v", "$(SIM_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"] + d["bench"]["files"]))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define check_bench_log
grep -v "^- " $(1) | tail -1 | grep -qx "BENCH PASS" || { grep -m 20 "ERROR" $(1); tail -3 $(1); exit 1; }
endef

# FOUR-STATE RUNS
.PHONY: sim
sim: $(foreach run,$(SIM_RUNS),$(SIM_DIR)/poppy/$(run).pass)

$(SIM_DIR)/poppy/%.pass: $(SIM_DIR)/files.f $$(shell cat $(SIM_DIR)/files.f 2>/dev/null)
	@mkdir -p $(@D)
	timeout 1200 poppy sim -f $(SIM_DIR)/files.f +define+FUNCTIONAL --timescale 1ns/1ps --top beckum_rcf_tb \
	  --seed 1 --threads 1 --build-threads $(THREADS) --cache $(SIM_DIR)/poppy/cache \
	  $(call sim_plusargs,$*) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/poppy/$*.log 2>&1 || { tail -20 $(SIM_DIR)/poppy/$*.log; exit 1; }
	$(call check_bench_log,$(SIM_DIR)/poppy/$*.log)
	touch $@

# VERILATOR RUNS
.PHONY: sim-verilator
sim-verilator: $(foreach run,$(SIM_RUNS),$(SIM_DIR)/verilator/$(run).pass)

$(SIM_DIR)/verilator/sim: $(SIM_DIR)/files.f $$(shell cat $(SIM_DIR)/files.f 2>/dev/null)
	@mkdir -p $(@D)
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	  --top-module beckum_rcf_tb -f $(SIM_DIR)/files.f --Mdir $(SIM_DIR)/verilator/obj -o ../sim > $(SIM_DIR)/verilator/build.log 2>&1 \
	  || { grep -m 20 "%Error" $(SIM_DIR)/verilator/build.log; exit 1; }

$(SIM_DIR)/verilator/%.pass: $(SIM_DIR)/verilator/sim
	$(SIM_DIR)/verilator/sim $(call sim_plusargs,$*) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/verilator/$*.log 2>&1 || true
	$(call check_bench_log,$(SIM_DIR)/verilator/$*.log)
	touch $@
