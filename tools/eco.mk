# RELEASE 1.1 SYNTHESIS
# The patched top keeps the module name beckum_rcf and the 1.0 top's
# constraints, so it has a rule of its own beside build/%/synth.v.
build/beckum_rcf_1_1/synth.v: build/beckum_rcf_1_1/synth.stamp
	printf '%s\n' $(call design_files,beckum_rcf_1_1) > build/beckum_rcf_1_1/rtl.f
	rm -rf build/beckum_rcf_1_1/stages
	$(GATESYN) tools/synth.tcl beckum_rcf build/beckum_rcf_1_1/rtl.f constraints/beckum_rcf_func.sdc build/beckum_rcf_1_1 $(THREADS) \
	  "$(SYNTH_BLACKBOXES_beckum_rcf)" > build/beckum_rcf_1_1/synth.log 2>&1 || { tail -20 build/beckum_rcf_1_1/synth.log; exit 1; }
	grep -h "FLOW-040" build/beckum_rcf_1_1/synth.log
	cat build/beckum_rcf_1_1/synth_count.txt

# RELEASE 1.1 EQUIVALENCE
# The 1.1 netlist against the patched RTL, as the 1.0 proof does it. The
# recipe of tools.mk takes its level for the module name, so it is copied
# here with the level's files and the top's module name apart.
define eco_equivalence_recipe
rm -rf $(@D)
mkdir -p $(@D)/in
cp -r build/beckum_rcf_1_1/stages $(@D)/in/stages
sed -z -e 's/\([(,][[:space:]]*\)scan_out[[:space:]]*,/\1/' -e 's/,\([[:space:]]*\)scan_out\([[:space:]]*)\)/\2/' $(1) \
    | sed -e 's/^\([[:space:]]*\)output\(.*[[:space:]]\)scan_out[[:space:]]*;/\1wire\2scan_out;/' > $(@D)/in/netlist.v
$(GATESYN) ref --top beckum_rcf --lib $(LIB_SLOW) --lib $(SRAM_LIB_SLOW) $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_beckum_rcf)) \
    --remove-port scan_out --findings $(@D)/in/findings.txt -o $(@D)/in/ref.v \
    $(call design_files,beckum_rcf_1_1) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/netlist.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: 'beckum_rcf'" \
    "verilog_design2_top: 'beckum_rcf'" \
    "liberty_files: ['$(LIB_SLOW)', '$(SRAM_LIB_SLOW)']" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: [$(subst $(space),$(comma) ,$(EQ_CLOCKS_beckum_rcf))]" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "hints: ['in/stages']" \
    "budget_wall_s: 1200" \
    "threads: $(THREADS)" \
    "report_json: 'report.json'" \
    "log_file: 'eqcheck.log'" > $(@D)/job.yaml
cd $$(realpath $(@D)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || { tail -20 eqcheck.out; exit 1; }
grep -h "Verdict" $(@D)/eqcheck.out
touch $@
endef

build/eq/beckum_rcf_1_1-synth/pass: build/beckum_rcf_1_1/synth.v
	$(call eco_equivalence_recipe,build/beckum_rcf_1_1/synth.v)

# CHANGED REGISTERS
# The 1.0 and 1.1 netlists are compared register by register, and a sweep
# lists the points that differ: the registers whose next state changed and
# the new ones. The sweep wants every register paired, so a first job finds
# the registers that only 1.1 has, and a copy of the 1.0 netlist gets each
# of them with its own Q as D. Their points and all behind them then stay
# open. Both jobs end with exit 2 on a change, and only exits 0 to 2 go on.
ECO_CHANGES := build/eq/beckum_rcf_1_1-changes

define eco_changes_job
printf '%s\n' \
    "input_paths:" \
    "  - ['in/$(1)', 'in/ref.v.boxes']" \
    "  - ['in/release_1_1.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: 'beckum_rcf'" \
    "verilog_design2_top: 'beckum_rcf'" \
    "liberty_files: ['$(LIB_SLOW)', '$(SRAM_LIB_SLOW)']" \
    "registers: paired" \
    "search: points" \
    "clock: [$(subst $(space),$(comma) ,$(EQ_CLOCKS_beckum_rcf))]" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "max_reported_differences: 1000" \
    "budget_wall_s: 1200" \
    "threads: $(THREADS)" \
    "report_json: '$(2).json'" \
    "log_file: '$(2).log'" > $(ECO_CHANGES)/$(2).yaml
cd $$(realpath $(ECO_CHANGES)) && { $(EQCHECK) --config $(2).yaml > $(2).out 2>&1 || test $$? -le 2 || { tail -20 $(2).out; exit 1; }; }
endef

$(ECO_CHANGES)/points.txt: build/beckum_rcf_1_1/synth.v build/eq/beckum_rcf_1_1-synth/pass build/beckum_rcf_1_1/release_1_0.stamp \
    tools/eco_pair.py tools/eco_points.py
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp build/beckum_rcf/synth.v $(@D)/in/release_1_0.v
	cp build/beckum_rcf_1_1/synth.v $(@D)/in/release_1_1.v
	cp build/eq/beckum_rcf_1_1-synth/in/ref.v.boxes $(@D)/in/
	$(call eco_changes_job,release_1_0.v,unpaired)
	python3 tools/eco_pair.py $(@D)/unpaired.json $(@D)/in/release_1_0.v $(@D)/in/release_1_1.v $(@D)/in/release_1_0_paired.v \
	  > $(@D)/pairs.txt
	$(call eco_changes_job,release_1_0_paired.v,report)
	python3 tools/eco_points.py $(@D)/report.json > $@.part
	mv $@.part $@
	wc -l < $@
