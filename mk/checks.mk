# PROJECT CHECKS
# What the sign-off command does not measure, on the final layout of each
# level. Every check writes its report to build/checks/NAME/ and fails on a
# miss or on an input that it cannot read. CHECK_STAGE=place runs them on
# the placed layouts while the routed ones are missing.
CHECKS := build/checks
CHECK_STAGE ?= final
CHECK_MODES := func shift
CHECK_CORNERS := slow typ fast
SLICE_COPIES := 0 1 2 3

check_netlist = build/$(1)/$(CHECK_STAGE).v
check_database = build/$(1)/$(CHECK_STAGE).def
check_spef = build/$(1)/$(CHECK_STAGE)_$(2).spef
check_gds = build/$(1)/$(CHECK_STAGE).gds

# LEVEL KEYS
# The 1.1 top is the 1.0 top after its ECO, so it keeps that top's module
# name, settings and constraints. Releases 2.0 and 2.1 are built anew, with
# settings and constraints of their own under the 1.0 module names, and
# each top holds its own release's slice. The 1.0 top writes the top-wide
# checks to the folders of its release run, and every other top key to a
# folder of its own inside them. Release 2.2 is the 2.1 levels after their
# change in metal, with settings and constraints of its own.
CHECK_SLICES ?= rcf_slice rcf_slice_2_0 rcf_slice_2_1 rcf_slice_2_2
CHECK_TOPS ?= beckum_rcf beckum_rcf_1_1 beckum_rcf_2_0 beckum_rcf_2_1 beckum_rcf_2_2
CHECK_BASE_beckum_rcf_1_1 := beckum_rcf
CHECK_MODULE_rcf_slice_2_0 := rcf_slice
CHECK_MODULE_beckum_rcf_2_0 := beckum_rcf
CHECK_MODULE_rcf_slice_2_1 := rcf_slice
CHECK_MODULE_beckum_rcf_2_1 := beckum_rcf
CHECK_MODULE_rcf_slice_2_2 := rcf_slice
CHECK_MODULE_beckum_rcf_2_2 := beckum_rcf
CHECK_SLICE_beckum_rcf := rcf_slice
CHECK_SLICE_beckum_rcf_1_1 := rcf_slice
CHECK_SLICE_beckum_rcf_2_0 := rcf_slice_2_0
CHECK_SLICE_beckum_rcf_2_1 := rcf_slice_2_1
CHECK_SLICE_beckum_rcf_2_2 := rcf_slice_2_2

# The 2.1 settings source those of 2.0.
CHECK_SETTINGS_rcf_slice_2_1 := flow/rcf_slice_2_0/settings.tcl
CHECK_SETTINGS_beckum_rcf_2_1 := flow/beckum_rcf_2_0/settings.tcl

# The 2.2 settings source those of 2.1.
CHECK_SETTINGS_rcf_slice_2_2 := flow/rcf_slice_2_0/settings.tcl flow/rcf_slice_2_1/settings.tcl
CHECK_SETTINGS_beckum_rcf_2_2 := flow/beckum_rcf_2_0/settings.tcl flow/beckum_rcf_2_1/settings.tcl
check_base = $(or $(CHECK_BASE_$(1)),$(1))
check_module = $(or $(CHECK_MODULE_$(1)),$(call check_base,$(1)))
check_slice = $(CHECK_SLICE_$(1))
check_has_slices = $(call check_slice,$(1))
top_folder = $(CHECKS)/$(2)$(if $(filter-out beckum_rcf,$(1)),/$(1))

# The top is checked flat, with its slice's netlist and parasitics under
# each of its four instances.
check_netlists = $(if $(call check_has_slices,$(1)),$(call check_netlist,$(call check_slice,$(1)))) $(call check_netlist,$(1))
check_spefs = $(call check_spef,$(1),$(2)) $(if $(call check_has_slices,$(1)),$(foreach copy,$(SLICE_COPIES),$(call check_spef,$(call check_slice,$(1)),$(2))))

level_checks = $(foreach check,scan_shift utilization hold_buffers tm2_spacing,$(CHECKS)/$(check)/$(1)/pass)
top_checks = $(call level_checks,$(1)) $(foreach check,reset_known flat_timing clock_tree,$(call top_folder,$(1),$(check))/pass)

# The 2.1 levels place spare cells, and no earlier level has any. The 2.2
# levels keep them where 2.1 placed them, and wire some.
CHECK_SPARES ?= rcf_slice_2_1 beckum_rcf_2_1 rcf_slice_2_2 beckum_rcf_2_2
spare_checks = $(foreach level,$(1),$(CHECKS)/spare_cells/$(level)/pass)

# One target for each release, so that a release run can check each in
# turn. The 1.1 slice is the 1.0 slice. From release 2.0 on, a release's
# checks also hold each supply segment of both levels to the process's
# current-density limits, from the currents of the levels' whole
# sign-offs, which a release run makes before its checks.
.PHONY: checks checks-1.0 checks-1.1 checks-2.0 checks-2.1 checks-2.2 check-cases
checks: $(foreach slice,$(CHECK_SLICES),$(call level_checks,$(slice))) $(foreach top,$(CHECK_TOPS),$(call top_checks,$(top))) \
    $(call spare_checks,$(CHECK_SPARES)) $(if $(filter final,$(CHECK_STAGE)),current-density-2.0 current-density-2.1 current-density-2.2)

checks-1.0: $(call level_checks,rcf_slice) $(call top_checks,beckum_rcf)
checks-1.1: $(call top_checks,beckum_rcf_1_1)
checks-2.0: $(call level_checks,rcf_slice_2_0) $(call top_checks,beckum_rcf_2_0) current-density-2.0
checks-2.1: $(call level_checks,rcf_slice_2_1) $(call top_checks,beckum_rcf_2_1) $(call spare_checks,rcf_slice_2_1 beckum_rcf_2_1) \
    current-density-2.1

# A change in metal must also keep every base layer of 2.1 and pass the
# stricter antenna deck, since its new wires reach gates that 2.1 tied.
checks-2.2: $(call level_checks,rcf_slice_2_2) $(call top_checks,beckum_rcf_2_2) $(call spare_checks,rcf_slice_2_2 beckum_rcf_2_2) \
    current-density-2.2 mask-list-2.2 antenna-strict-rcf_slice_2_2 antenna-strict-beckum_rcf_2_2 cases-2.2

# CELL MODELS
# The kit's cell Verilog uses primitives that the simulator does not read,
# so the cells are modelled from their Liberty functions. That leaves out
# the clock gate, whose model is the testbench's own.
CELL_MODELS := $(CHECKS)/models/sg13g2_stdcell.v
CLOCK_GATE_MODEL := tb/cells/sg13g2_slgcp_1.v
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# A level whose SRAMs are not the 512x32 names its master in
# CHECK_SRAM_level. Its simulations then take that master's model in
# SRAM_MODELS, and its timing sessions the master's Liberty views.
check_sram_models = $(if $(CHECK_SRAM_$(1)),$(KIT)/sg13g2_sram/verilog/$(CHECK_SRAM_$(1)).v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v,$(SRAM_MODELS))
check_sram_master = $(if $(CHECK_SRAM_$(1)),SRAM_MASTER=$(CHECK_SRAM_$(1)) )

$(CELL_MODELS): $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(@D)/yosys.log 2>&1 || { tail -20 $(@D)/yosys.log; exit 1; }

# SCAN SHIFT
# Chains are traced in the netlist for their lengths, then a random pattern
# is shifted through all of them at once in shift mode.
SCAN_DEFINE_beckum_rcf := +define+BECKUM_RCF

define scan_shift_recipe
rm -rf $(@D)
mkdir -p $(@D)
python3 scripts/scan_shift.py plan --out $(@D) --netlist $(1) $(if $(2),--block $(2)) \
  --models $(CELL_MODELS) $(CLOCK_GATE_MODEL) $(firstword $(SRAM_MODELS))
printf '%s\n' $(3) +define+FUNCTIONAL $(abspath scripts/scan_shift_tb.sv $(CELL_MODELS) $(CLOCK_GATE_MODEL) $(SRAM_MODELS) $(2) $(1)) > $(@D)/files.f
$(call check_simulation,$(@D),scan_shift_tb,+cycles=$$(cat cycles))
python3 scripts/scan_shift.py judge --out $(@D)
touch $@
endef

SCAN_SHIFT_INPUTS := scripts/scan_shift.py scripts/scan_shift_tb.sv $(CELL_MODELS) $(CLOCK_GATE_MODEL) tools/checks.mk

define slice_scan_shift_rule
$(CHECKS)/scan_shift/$(1)/pass: $(call check_netlist,$(1)) $(SCAN_SHIFT_INPUTS)
	$$(call scan_shift_recipe,$(call check_netlist,$(1)),,)
endef
$(foreach slice,rcf_slice rcf_slice_2_0 rcf_slice_2_1 rcf_slice_2_2,$(eval $(call slice_scan_shift_rule,$(slice))))

define top_scan_shift_rule
$(CHECKS)/scan_shift/$(1)/pass: $(call check_netlists,$(1)) $(SCAN_SHIFT_INPUTS)
	$$(call scan_shift_recipe,$(call check_netlist,$(1)),$(call check_netlist,$(call check_slice,$(1))),+define+BECKUM_RCF)
endef
$(foreach top,beckum_rcf beckum_rcf_1_1 beckum_rcf_2_0 beckum_rcf_2_1 beckum_rcf_2_2,$(eval $(call top_scan_shift_rule,$(top))))

# KNOWN OUTPUTS AFTER RESET
# Four-state simulation of a top's RTL from an all-unknown start. $(1) is
# the file list and $(2) the top key, whose design file names the RTL.
define reset_known_recipe
rm -rf $(@D)
mkdir -p $(@D)
test -f $(DESIGNS)/$(2).json || { echo "FAIL: no design file $(DESIGNS)/$(2).json, so the RTL of $(2) is unknown"; exit 1; }
test -n "$(strip $(1))" || { echo "FAIL: no RTL files for $(2)"; exit 1; }
printf '%s\n' +define+FUNCTIONAL $(abspath $(1) tb/cells/sg13g2_mux2_2.v $(CLOCK_GATE_MODEL) $(SRAM_MODELS) scripts/reset_known_tb.sv) > $(@D)/files.f
status=0; ( $(call check_simulation,$(@D),reset_known_tb,) ) || status=$$?; cat $(@D)/report.txt; test $$status -eq 0
grep -q ' 0 ever unknown$$' $(@D)/report.txt
touch $@
endef

# Without its design file a later top's rule still runs, and its recipe
# fails with the file's name.
define reset_known_rule
$(call top_folder,$(1),reset_known)/pass: $(call design_files,$(1)) $(wildcard $(DESIGNS)/$(1).json) scripts/reset_known_tb.sv \
    tb/cells/sg13g2_mux2_2.v $(CLOCK_GATE_MODEL) tools/checks.mk
	$$(call reset_known_recipe,$(call design_files,$(1)),$(1))
endef
$(foreach top,beckum_rcf beckum_rcf_1_1 beckum_rcf_2_0 beckum_rcf_2_1 beckum_rcf_2_2,$(eval $(call reset_known_rule,$(top))))

# TIMING FIGURES
# One session for each level, mode and corner, as the sign-off command
# times them, with the top flat, on the sign-off's Liberty and parasitics.
# The layout tool times them, because OpenROAD links a netlist only flat and
# loses the slice instances that the parasitics name; on the sign-off's
# inputs its timer was within 19 ps of the sign-off's (run record Flow and
# sign-off timing correlation).
# In the layout tool the constraints' mean clock arrival counts only the
# rising-edge registers. In shift tclk also reaches the falling-edge rclk
# registers, so the port budgets start later than in the sign-off, and the
# slice's worst port hold read 12 to 27 ps kinder than its sign-off. A
# level's own hold is therefore read from its final timing reports.
define timing_rule
$(CHECKS)/timing/$(1)/$(2)_$(3)/slack.txt: scripts/timing_figures.tcl constraints/$(call check_base,$(1))_$(2).sdc $(call check_netlists,$(1)) \
    $(call check_spefs,$(1),$(3))
	mkdir -p $$(@D)
	$(call check_sram_master,$(1))LEVEL=$(call check_base,$(1)) DESIGN=$(call check_module,$(1)) MODE=$(2) CORNER=$(3) OUT=$$(@D) NETLISTS="$(call check_netlists,$(1))" \
	  SPEF="$(call check_spefs,$(1),$(3))" $$(PNR) scripts/timing_figures.tcl > $$(@D)/timing.log 2>&1 || { tail -20 $$(@D)/timing.log; exit 1; }
endef
$(foreach level,$(LEVELS) beckum_rcf_1_1 rcf_slice_2_0 beckum_rcf_2_0 rcf_slice_2_1 beckum_rcf_2_1 rcf_slice_2_2 beckum_rcf_2_2,$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
  $(eval $(call timing_rule,$(level),$(mode),$(corner))))))

timing_slacks = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECKS)/timing/$(1)/$(mode)_$(corner)/slack.txt))

# FLAT TIMING, SKEW AND INSERTION DELAY
# The shift skew budget at the slice pins is the 1.0 slice's setting, which
# the settings of the 2.0 and 2.1 slices take over.
define top_timing_rules
$(call top_folder,$(1),flat_timing)/pass: $(call timing_slacks,$(1)) scripts/flat_timing.py flow/rcf_slice/settings.tcl
	mkdir -p $$(@D)
	python3 scripts/flat_timing.py --figures $(CHECKS)/timing/$(1) --budget flow/rcf_slice/settings.tcl --report $$(@D)/report.txt
	touch $$@

$(call top_folder,$(1),clock_tree)/pass: $(CHECKS)/timing/$(call check_slice,$(1))/func_slow/slack.txt $(CHECKS)/timing/$(1)/func_slow/slack.txt \
    scripts/clock_tree.py
	mkdir -p $$(@D)
	python3 scripts/clock_tree.py --slice $(CHECKS)/timing/$(call check_slice,$(1))/func_slow --block $(CHECKS)/timing/$(1)/func_slow \
	  --report $$(@D)/report.txt
	touch $$@
endef
$(foreach top,beckum_rcf beckum_rcf_1_1 beckum_rcf_2_0 beckum_rcf_2_1 beckum_rcf_2_2,$(eval $(call top_timing_rules,$(top))))

# UTILIZATION AND HOLD BUFFERS
# Both read the level's final layout. The hold table also reads the level's
# final timing reports for every mode and corner, and for a top the flat
# timing figures.
LAYOUT_VIEWS_beckum_rcf := build/rcf_slice/rcf_slice.lef
LAYOUT_VIEWS_beckum_rcf_1_1 := build/rcf_slice/rcf_slice.lef
LAYOUT_VIEWS_beckum_rcf_2_0 := build/rcf_slice_2_0/rcf_slice.lef
LAYOUT_VIEWS_beckum_rcf_2_1 := build/rcf_slice_2_1/rcf_slice.lef
LAYOUT_VIEWS_beckum_rcf_2_2 := build/rcf_slice_2_2/rcf_slice.lef

$(CHECKS)/utilization/%/pass: $$(call check_database,$$*) $$(LAYOUT_VIEWS_$$*) scripts/utilization.tcl flow/$$(call check_base,$$*)/settings.tcl \
    flow/$$(call check_module,$$*)/settings.tcl $$(CHECK_SETTINGS_$$*)
	mkdir -p $(@D)
	LEVEL=$(call check_base,$*) NAME=$* OUT=$(@D) DATABASE=$< $(PNR) scripts/utilization.tcl > $(@D)/utilization.log 2>&1 \
	  || { tail -20 $(@D)/utilization.log; exit 1; }
	cat $(@D)/report.txt
	touch $@

$(CHECKS)/hold_buffers/%/pass: $$(call check_database,$$*) $$(LAYOUT_VIEWS_$$*) $$(call final_timing_reports,$$*) \
    $$(if $$(call check_has_slices,$$*),$$(call timing_slacks,$$*)) scripts/hold_buffers.tcl $$(CHECK_SETTINGS_$$*)
	mkdir -p $(@D)
	LEVEL=$(call check_base,$*) NAME=$* OUT=$(@D) DATABASE=$< REPORTS=build/$*/reports \
	  $(if $(call check_has_slices,$*),FLAT=$(CHECKS)/timing/$*) $(PNR) scripts/hold_buffers.tcl > $(@D)/hold_buffers.log 2>&1 \
	  || { tail -20 $(@D)/hold_buffers.log; exit 1; }
	cat $(@D)/report.txt
	touch $@

# TOPMETAL2 SPACING
$(CHECKS)/tm2_spacing/%/pass: $$(call check_gds,$$*) scripts/tm2_spacing.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/tm2_spacing.py $< --report $(@D)/report.txt
	touch $@

# SPARE CELLS
# For a level whose settings place spare cells: every group one of the
# level's mixes, fixed, out of the chains, tied low and with its outputs
# open.
$(CHECKS)/spare_cells/%/pass: $$(call check_database,$$*) $$(LAYOUT_VIEWS_$$*) scripts/spare_cells.tcl \
    flow/$$(call check_base,$$*)/settings.tcl $$(CHECK_SETTINGS_$$*)
	mkdir -p $(@D)
	LEVEL=$(call check_base,$*) NAME=$* OUT=$(@D) DATABASE=$< $(PNR) scripts/spare_cells.tcl > $(@D)/spare_cells.log 2>&1 \
	  || { tail -20 $(@D)/spare_cells.log; exit 1; }
	cat $(@D)/report.txt
	touch $@

# A level changed in metal is read against the released DEF of its spares:
# each still on its site, none added, and those that the change wires
# listed with their nets instead of being held to their ties.
CHECK_RELEASED_rcf_slice_2_2 := rcf_slice_2_1
CHECK_RELEASED_beckum_rcf_2_2 := beckum_rcf_2_1

define released_spare_rule
$(CHECKS)/spare_cells/$(1)/pass: $(call check_database,$(1)) $(call check_database,$(2)) $(LAYOUT_VIEWS_$(1)) scripts/spare_cells.tcl \
    flow/$(1)/settings.tcl $(CHECK_SETTINGS_$(1))
	mkdir -p $$(@D)
	LEVEL=$(1) NAME=$(1) OUT=$$(@D) DATABASE=$(call check_database,$(1)) REFERENCE=$(call check_database,$(2)) $$(PNR) scripts/spare_cells.tcl \
	  > $$(@D)/spare_cells.log 2>&1 || { tail -20 $$(@D)/spare_cells.log; exit 1; }
	cat $$(@D)/report.txt
	touch $$@
endef
$(foreach level,rcf_slice_2_2 beckum_rcf_2_2,$(eval $(call released_spare_rule,$(level),$(CHECK_RELEASED_$(level)))))

# BAD INPUTS
# Each check is run once on an input that it must refuse, and passes here
# only if it fails with the expected words. tests/cases/README.rst keeps
# what each printed.
CASES := build/checks/cases

define expect_failure
@if $(1) > $(CASES)/$(2).out 2>&1; then echo "$(2): the check passed a bad input"; exit 1; fi
@grep -q "$(3)" $(CASES)/$(2).out || { cat $(CASES)/$(2).out; echo "$(2): failed without '$(3)'"; exit 1; }
@echo "$(2): failed as expected"
endef

check-cases: $(CELL_MODELS) check-cases-beckum_rcf_1_1
	rm -rf $(CASES)
	mkdir -p $(CASES)/rtl
	$(call expect_failure,$(MAKE) --no-print-directory -s $(CASES)/scan_shift/pass,scan_shift,1 shift correctly: FAIL)
	$(call expect_failure,$(MAKE) --no-print-directory -s $(CASES)/reset_known/pass,reset_known,exp_ready)
	mkdir -p $(CASES)/designs
	cp $(DESIGNS)/beckum_rcf.json $(CASES)/designs/
	$(call expect_failure,$(MAKE) --no-print-directory -s DESIGNS=$(CASES)/designs CHECKS=$(CASES)/checks \
	  $(CASES)/checks/reset_known/beckum_rcf_1_1/pass,reset_known_design,FAIL: no design file)
	$(call expect_failure,$(MAKE) --no-print-directory -s DESIGNS=$(CASES)/designs CHECKS=$(CASES)/checks \
	  $(CASES)/checks/reset_known/beckum_rcf_2_0/pass,reset_known_design_2_0,FAIL: no design file $(CASES)/designs/beckum_rcf_2_0.json)
	$(call expect_failure,python3 scripts/flat_timing.py --figures tests/cases/timing --report $(CASES)/flat_timing.txt,flat_timing,FAIL: func typ: hold slack)
	$(call expect_failure,python3 scripts/flat_timing.py --figures tests/cases/timing --budget flow/rcf_slice/settings.tcl --report $(CASES)/flat_timing_skew.txt,flat_timing_skew,FAIL: shift fast: u_slice1 rclk)
	$(call expect_failure,python3 scripts/clock_tree.py --slice tests/cases/timing/func_slow --block tests/cases/timing/func_slow --report $(CASES)/clock_tree.txt,clock_tree,FAIL: slice cclk: skew)
	$(call expect_failure,LEVEL=rcf_slice OUT=$(CASES)/utilization DATABASE=tests/cases/small_slice.def $(PNR) scripts/utilization.tcl,utilization,FAIL: .* is more than 1 point from 52%)
	$(call expect_failure,LEVEL=rcf_slice_2_0 OUT=$(CASES)/utilization_2_0 DATABASE=tests/cases/small_slice.def \
	  $(PNR) scripts/utilization.tcl,utilization_2_0,FAIL: .* is more than 1 point from 52%)
	$(call expect_failure,LEVEL=rcf_slice OUT=$(CASES)/hold_buffers DATABASE=tests/cases/small_slice.def REPORTS=tests/cases/reports \
	  FLAT=tests/cases/timing $(PNR) scripts/hold_buffers.tcl,hold_buffers,FAIL: hold buffers take)
	$(call expect_failure,LEVEL=rcf_slice OUT=$(CASES)/hold_shift DATABASE=tests/cases/one_cell_slice.def REPORTS=tests/cases/reports \
	  $(PNR) scripts/hold_buffers.tcl,hold_shift,FAIL: hold slack -0.0310 ns in mode shift at the fast corner)
	$(call expect_failure,python3 tools/eco_points.py tests/cases/eco_unpaired.json,eco_points,registers without a partner: 1)
	$(call expect_failure,LEVEL=rcf_slice_2_0 OUT=$(CASES)/spare_cells DATABASE=tests/cases/spare_flop_clocked.def \
	  $(PNR) scripts/spare_cells.tcl,spare_cells,FAIL: spare_0_0_dfrbp_1/CLK is on net cclk)
	$(call expect_failure,LEVEL=beckum_rcf_2_1 OUT=$(CASES)/spare_mix DATABASE=tests/cases/spare_mix_unknown.def \
	  $(PNR) scripts/spare_cells.tcl,spare_mix,FAIL: group 0 holds 5 cells that match no mix of beckum_rcf_2_1)
	$(PYTHON_EXE) tests/cases/tm2_close_straps.py $(CASES)/tm2_close_straps.gds
	$(call expect_failure,$(PYTHON_EXE) scripts/tm2_spacing.py $(CASES)/tm2_close_straps.gds --report $(CASES)/tm2_spacing.txt,tm2_spacing,FAIL: 4.00 um)

# Release 2.2's cases read the 2.1 slice as built, so they run with the 2.2
# checks: the mask list's, and a spare moved by a site against the released
# DEF, which must fail, one spare input moved from its tie to rst_n, which
# must pass with that spare listed, and a used spare with an input taken off
# its tie and left open, which must fail.
SPARE_CASES_2_2 := build/checks/spare-cases-2.2

.PHONY: cases-2.2 spare-cases-2.2
cases-2.2: mask-list-cases spare-cases-2.2
spare-cases-2.2: CASES := $(SPARE_CASES_2_2)
spare-cases-2.2: build/rcf_slice_2_1/final.def scripts/spare_cells.tcl flow/rcf_slice_2_1/settings.tcl
	rm -rf $(SPARE_CASES_2_2)
	mkdir -p $(SPARE_CASES_2_2)
	sed 's/^\( *- spare_0_0_dfrbp_1 sg13g2_dfrbp_1 + FIXED ( \)706560 98280 /\1707040 98280 /' $< > $(SPARE_CASES_2_2)/moved_spare.def
	! cmp -s $< $(SPARE_CASES_2_2)/moved_spare.def
	$(call expect_failure,LEVEL=rcf_slice_2_1 OUT=$(SPARE_CASES_2_2)/moved DATABASE=$(SPARE_CASES_2_2)/moved_spare.def REFERENCE=$< \
	  $(PNR) scripts/spare_cells.tcl,spare_moved,FAIL: spare_0_0_dfrbp_1 is sg13g2_dfrbp_1 707040 98280 MX)
	sed -e 's/^\( *- spare_0_15_tielo_low .*\) ( spare_0_10_inv_1 A )/\1/' \
	  -e 's/^\( *- rst_n ( PIN rst_n ) ( [^ ]* A )\)/\1 ( spare_0_10_inv_1 A )/' $< > $(SPARE_CASES_2_2)/used_spare.def
	test "$$(diff $< $(SPARE_CASES_2_2)/used_spare.def | grep -c '^>')" -eq 2
	LEVEL=rcf_slice_2_1 OUT=$(SPARE_CASES_2_2)/used DATABASE=$(SPARE_CASES_2_2)/used_spare.def REFERENCE=$< \
	  $(PNR) scripts/spare_cells.tcl > $(SPARE_CASES_2_2)/used.out 2>&1 || { tail -20 $(SPARE_CASES_2_2)/used.out; exit 1; }
	grep -q '^  used spare_0_10_inv_1 .*A=rst_n' $(SPARE_CASES_2_2)/used/report.txt
	@echo "spare_used: passed with its spare listed"
	sed -e 's/ ( spare_0_2_mux2_1 S )//' -e 's/^\( *\)( spare_0_2_mux2_1 A0 ) /\1/' \
	  -e 's/^\( *- rst_n ( PIN rst_n )\)/\1 ( spare_0_2_mux2_1 A0 )/' $(SPARE_CASES_2_2)/used_spare.def > $(SPARE_CASES_2_2)/open_input.def
	test "$$(diff $(SPARE_CASES_2_2)/used_spare.def $(SPARE_CASES_2_2)/open_input.def | grep -c '^>')" -eq 3
	$(call expect_failure,LEVEL=rcf_slice_2_1 OUT=$(SPARE_CASES_2_2)/open DATABASE=$(SPARE_CASES_2_2)/open_input.def REFERENCE=$< \
	  $(PNR) scripts/spare_cells.tcl,spare_open_input,FAIL: spare_0_2_mux2_1/S of a used spare is open)

$(CASES)/scan_shift/pass: tests/cases/scan_stuck_flop.v $(SCAN_SHIFT_INPUTS)
	$(call scan_shift_recipe,tests/cases/scan_stuck_flop.v,,)

# The reset case runs the top's RTL with one file patched.
$(CASES)/reset_known/pass: tests/cases/exp_ready_without_reset.patch $(call design_files,beckum_rcf) scripts/reset_known_tb.sv
	mkdir -p $(CASES)/rtl
	cp rtl/rcf_expect_in.sv $(CASES)/rtl/
	patch -s $(CASES)/rtl/rcf_expect_in.sv tests/cases/exp_ready_without_reset.patch
	$(call reset_known_recipe,$(patsubst rtl/rcf_expect_in.sv,$(CASES)/rtl/rcf_expect_in.sv,$(call design_files,beckum_rcf)),beckum_rcf)
