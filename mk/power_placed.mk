# POWER AT PLACEMENT
# Each level's power is estimated on its clock tree stage, before routing,
# with the activity of the testbench's workload run on that stage's netlist.
# A slice runs under the top's RTL in place of its own, and the activity of
# the instance that the sign-off takes is read. A top counts each slice at
# the slice's own estimate.
POWER_PLACED := build/power_placed
POWER_PLACED_CASES := build/checks/power-placed-cases
POWER_STAGE := 7_clock_tree
POWER_BENCH_TOP := beckum_rcf_tb
POWER_BLOCKS_rcf_slice :=
POWER_BLOCKS_beckum_rcf := rcf_slice

# The workload run, its clock period and the slice instance come from the
# design files: the top's holds the testbench, the slice's names the
# instance whose activity the sign-off reads.
power_json = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); $(2)' $(DESIGNS)/$(1).json
power_workload = $(shell test -f $(DESIGNS)/$(1).json && $(call power_json,$(1),print([run for run in d["bench"]["plusargs"] if "workload" in run][0])))
power_period = $(shell test -f $(DESIGNS)/$(1).json && $(call power_json,$(1),print(d["clocks"][0]["period_ns"])))
power_scope = $(shell test -f $(DESIGNS)/$(1).json && $(call power_json,$(1),print("/".join(["$(POWER_BENCH_TOP)"] + d["bench"].get("instance"$(comma) "dut").split(".")))))

# SIMULATION
# The kit's cells are modelled from their Liberty functions and the clock
# gate by the testbench's model, as in the scan shift check.
POWER_SIM_MODELS := $(CELL_MODELS) $(CLOCK_GATE_MODEL) $(SRAM_MODELS)

#   $(1) level key, $(2) module, $(3) design file of the top and its bench,
#   $(4) design file that names the level's instance
define power_level
$(POWER_PLACED)/$(1)/placed.def $(POWER_PLACED)/$(1)/placed.v &: build/$(1)/$(POWER_STAGE).odb scripts/power_views.tcl
	mkdir -p $$(@D)
	DATABASE=$$< DEF=$(POWER_PLACED)/$(1)/placed.def NETLIST=$(POWER_PLACED)/$(1)/placed.v $$(PNR) scripts/power_views.tcl \
	  > $(POWER_PLACED)/$(1)/views.log 2>&1 || { tail -20 $(POWER_PLACED)/$(1)/views.log; exit 1; }

# The level's netlist takes the place of its module's RTL file.
$(POWER_PLACED)/$(1)/files.f: $(POWER_PLACED)/$(1)/placed.v $$(call design_files,$(3)) $(DESIGNS)/$(3).json $(POWER_SIM_MODELS)
	$(call power_json,$(3),files = [f for f in d["files"] if f.split("/")[-1] != "$(2).sv"]; \
	  assert len(files) == len(d["files"]) - 1$(comma) "no file $(2).sv in the design file"; \
	  print("\n".join("$(POWER_SIM_MODELS)".split() + files + ["$(POWER_PLACED)/$(1)/placed.v"] + d["bench"]["files"]))) > $$@.new
	mv $$@.new $$@

# The sign-off reads the whole workload run, from time 0 to its end, since
# no power window is configured.
$(POWER_PLACED)/$(1)/activity.saif: $(POWER_PLACED)/$(1)/files.f
	rm -f $$@
	$$(call power_simulation,$(POWER_PLACED)/$(1)/files.f,$$@,$(subst /,.,$(call power_scope,$(4))),\
	  $(call power_workload,$(3)) +period_ns=$(call power_period,$(3)),$(POWER_PLACED)/$(1)/workload.log)
	grep -v "^- " $(POWER_PLACED)/$(1)/workload.log | tail -1 | grep -qx "BENCH PASS" \
	  || { tail -5 $(POWER_PLACED)/$(1)/workload.log; echo "FAIL: the workload run did not pass"; rm -f $$@; exit 1; }

$(POWER_PLACED)/$(1)/activity.tsv: $(POWER_PLACED)/$(1)/activity.saif scripts/saif_activity.py
	python3 scripts/saif_activity.py $$< --scope $(call power_scope,$(4)) --out $$@.new
	mv $$@.new $$@

$(POWER_PLACED)/$(1)/estimate.txt: $(POWER_PLACED)/$(1)/placed.def $(POWER_PLACED)/$(1)/activity.tsv scripts/power_placed.tcl \
    constraints/$(1)_func.sdc flow/settings.tcl flow/$(1)/settings.tcl
	LEVEL=$(1) DEF=$(POWER_PLACED)/$(1)/placed.def ACTIVITY=$(POWER_PLACED)/$(1)/activity.tsv \
	  BLOCKS="$(POWER_BLOCKS_$(2))" OUT=$$@.new openroad -no_splash -no_init -exit -threads $(THREADS) scripts/power_placed.tcl \
	  > $(POWER_PLACED)/$(1)/power.log 2>&1 || { grep -m 20 "FAIL\|Error" $(POWER_PLACED)/$(1)/power.log; exit 1; }
	grep -q "^FAIL" $(POWER_PLACED)/$(1)/power.log && exit 1 || true
	mv $$@.new $$@
endef

#   $(1) release, $(2) its key suffix
define power_release
$(call power_level,rcf_slice_$(2),rcf_slice,beckum_rcf_$(2),rcf_slice_$(2))
$(call power_level,beckum_rcf_$(2),beckum_rcf,beckum_rcf_$(2),beckum_rcf_$(2))

.PHONY: power-placed-$(1)
power-placed-$(1): $(POWER_PLACED)/$(1)_rcf_slice.txt $(POWER_PLACED)/$(1)_beckum_rcf.txt

# The sign-off figures, where a whole sign-off of the release is at hand,
# are set beside the estimate.
$(POWER_PLACED)/$(1)_rcf_slice.txt: $(POWER_PLACED)/rcf_slice_$(2)/estimate.txt scripts/power_placed.py
	python3 scripts/power_placed.py $$< --name rcf_slice-$(1) --signoff $(POWER_RUNS)/rcf_slice-$(1)/report.json --out $$@

$(POWER_PLACED)/$(1)_beckum_rcf.txt: $(POWER_PLACED)/beckum_rcf_$(2)/estimate.txt $(POWER_PLACED)/$(1)_rcf_slice.txt scripts/power_placed.py
	python3 scripts/power_placed.py $$< --name beckum_rcf-$(1) --block rcf_slice=$(POWER_PLACED)/$(1)_rcf_slice.txt \
	  --signoff $(POWER_RUNS)/beckum_rcf-$(1)/report.json --out $$@
endef

$(eval $(call power_release,2.0,2_0))
$(eval $(call power_release,2.1,2_1))

# BAD INPUTS
# A slice of three cells whose activity file names two of its eight pins,
# and the same file read under a scope that it does not hold. Neither may
# give a figure.
check-cases: power-placed-cases
power-placed-cases: CASES := $(POWER_PLACED_CASES)
power-placed-cases:
	rm -rf $(CASES)
	mkdir -p $(CASES)
	python3 scripts/saif_activity.py tests/cases/power_slice.saif --scope beckum_rcf_tb/dut/u_slice0 --out $(CASES)/sparse.tsv
	$(call expect_failure,LEVEL=rcf_slice_2_0 DEF=tests/cases/power_slice.def SDC=tests/cases/power_slice.sdc \
	  ACTIVITY=$(CASES)/sparse.tsv OUT=$(CASES)/sparse.txt openroad -no_splash -no_init -exit scripts/power_placed.tcl,power_placed_sparse,FAIL: .* annotates 25.00% of 8 pins)
	$(call expect_failure,python3 scripts/saif_activity.py tests/cases/power_slice.saif --scope beckum_rcf_tb/dut/u_slice9 \
	  --out $(CASES)/scope.tsv,power_placed_scope,FAIL: .* no instance u_slice9 of scope)
