# SETTINGS
THREADS ?= 4
GATESYN := gatesyn
EQCHECK := eqcheck
PNR = laypnr -no_init -no_splash -exit -threads $(THREADS)

# SYNTHESIS
# The top keeps each slice as a black box instance, since the slice is
# hardened on its own and placed at the top as a macro.
SYNTH_BLACKBOXES_rcf_slice :=
SYNTH_BLACKBOXES_beckum_rcf := rcf_slice
SYNTH_BLACKBOXES_rcf_slice_2_0 :=
SYNTH_BLACKBOXES_beckum_rcf_2_0 := rcf_slice

# A level whose SRAMs are not the 512x32 names its master in SYNTH_SRAM_level,
# and its slow Liberty view in SRAM_LIB_SLOW_level for the equivalence proof.

build/%/synth.v: build/%/synth.stamp
	@mkdir -p $(@D)
	printf '%s\n' $(call design_files,$*) > build/$*/rtl.f
	rm -rf build/$*/stages
	SYNTH_SRAM=$(SYNTH_SRAM_$*) $(GATESYN) tools/synth.tcl $(call design_top,$*) build/$*/rtl.f constraints/$*_func.sdc build/$* $(THREADS) "$(SYNTH_BLACKBOXES_$*)" > build/$*/synth.log 2>&1 || { tail -20 build/$*/synth.log; exit 1; }
	grep -h "FLOW-040" build/$*/synth.log
	cat build/$*/synth_count.txt

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs in in/. Scan outputs are
# taken off both sides, because the chains exist only in the layout.
EQ_CLOCKS_rcf_slice := cclk rclk
EQ_CLOCKS_beckum_rcf := cclk c2clk rclk0 rclk1 hclk tclk
EQ_CLOCKS_rcf_slice_2_0 := $(EQ_CLOCKS_rcf_slice)
EQ_CLOCKS_beckum_rcf_2_0 := $(EQ_CLOCKS_beckum_rcf)

define equivalence_recipe
rm -rf $(@D)
mkdir -p $(@D)/in
cp -r build/$(1)/stages $(@D)/in/stages
sed -z -e 's/\([(,][[:space:]]*\)scan_out[[:space:]]*,/\1/' -e 's/,\([[:space:]]*\)scan_out\([[:space:]]*)\)/\2/' $(2) \
    | sed -e 's/^\([[:space:]]*\)output\(.*[[:space:]]\)scan_out[[:space:]]*;/\1wire\2scan_out;/' > $(@D)/in/netlist.v
$(GATESYN) ref --top $(call design_top,$(1)) --lib $(LIB_SLOW) --lib $(or $(SRAM_LIB_SLOW_$(1)),$(SRAM_LIB_SLOW)) $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_$(1))) \
    --remove-port scan_out --findings $(@D)/in/findings.txt -o $(@D)/in/ref.v \
    $(call design_files,$(1)) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/netlist.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: '$(call design_top,$(1))'" \
    "verilog_design2_top: '$(call design_top,$(1))'" \
    "liberty_files: ['$(LIB_SLOW)', '$(or $(SRAM_LIB_SLOW_$(1)),$(SRAM_LIB_SLOW))']" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: [$(subst $(space),$(comma) ,$(EQ_CLOCKS_$(1)))]" \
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

build/eq/%-synth/pass: build/%/synth.v
	$(call equivalence_recipe,$*,build/$*/synth.v)

build/eq/rcf_slice-placed/pass: $(SLICE_PLACED_NETLIST) build/rcf_slice/synth.v
	$(call equivalence_recipe,rcf_slice,$(SLICE_PLACED_NETLIST))
