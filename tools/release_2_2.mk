# RELEASE 2.2 CHANGED REGISTERS
# Each level's 2.1 and 2.2 netlists are compared register by register, as
# the 1.0 and 1.1 tops are in eco.mk, with the level's module and clocks. A
# first job finds the registers that only 2.2 has, and a copy of the 2.1
# netlist gets each of them with its own Q as D. Both jobs end with exit 2
# on a change, and only exits 0 to 2 go on.
#   $(1) level of 2.2, $(2) job, $(3) 2.1 netlist in in/
define changes_2_2_job
printf '%s\n' \
    "input_paths:" \
    "  - ['in/$(3)', 'in/ref.v.boxes']" \
    "  - ['in/release_2_2.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: '$(call design_top,$(1))'" \
    "verilog_design2_top: '$(call design_top,$(1))'" \
    "liberty_files: ['$(LIB_SLOW)', '$(SRAM_LIB_SLOW)']" \
    "registers: paired" \
    "search: points" \
    "clock: [$(subst $(space),$(comma) ,$(EQ_CLOCKS_$(1)))]" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "max_reported_differences: 1000" \
    "budget_wall_s: 1200" \
    "threads: $(THREADS)" \
    "report_json: '$(2).json'" \
    "log_file: '$(2).log'" > build/eq/$(1)-changes/$(2).yaml
cd $$(realpath build/eq/$(1)-changes) && { $(EQCHECK) --config $(2).yaml > $(2).out 2>&1 || test $$? -le 2 || { tail -20 $(2).out; exit 1; }; }
endef

build/eq/%_2_2-changes/points.txt: build/%_2_2/synth.v build/eq/%_2_2-synth/pass build/%_2_2/release_2_1.stamp tools/eco_pair.py \
    tools/eco_pair_level.py tools/eco_points.py
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp build/$*_2_1/synth.v $(@D)/in/release_2_1.v
	cp build/$*_2_2/synth.v $(@D)/in/release_2_2.v
	cp build/eq/$*_2_2-synth/in/ref.v.boxes $(@D)/in/
	$(call changes_2_2_job,$*_2_2,unpaired,release_2_1.v)
	python3 tools/eco_pair_level.py $(call design_top,$*_2_2) $(@D)/unpaired.json $(@D)/in/release_2_1.v $(@D)/in/release_2_2.v \
	  $(@D)/in/release_2_1_paired.v > $(@D)/pairs.txt
	$(call changes_2_2_job,$*_2_2,report,release_2_1_paired.v)
	python3 tools/eco_points.py $(@D)/report.json > $@.part
	mv $@.part $@
	wc -l < $@
