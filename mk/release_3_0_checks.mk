# RELEASE 3.0 CHECKS (BECKUM-RCF 1K)
# The checks of release 2.2 that apply to a new implementation, on both 1K
# levels, into the same folders of build/checks/ under the 1K keys. The
# mask list is left out: it holds a change in metal to the base layers of
# the release before it, and the 1K levels are built on a base layer set
# of their own. CHECK_STAGE=place runs the checks that a placed layout can
# answer on the 1K placement, and the rest then fail for want of their
# routed inputs.
CHECK_SLICES_1K := rcf_slice_1k
CHECK_TOPS_1K := beckum_rcf_1k

# The SRAM is named here, because the sources' make include, which names it
# for synthesis, is read after this one and the rules below take it as
# they are made.
CHECK_SRAM_rcf_slice_1k := RM_IHPSG13_2P_1024x32_c2_bm_bist
CHECK_SRAM_beckum_rcf_1k := RM_IHPSG13_2P_1024x32_c2_bm_bist
CHECK_MODULE_rcf_slice_1k := rcf_slice
CHECK_MODULE_beckum_rcf_1k := beckum_rcf
CHECK_SLICE_beckum_rcf_1k := rcf_slice_1k
LAYOUT_VIEWS_beckum_rcf_1k := build/rcf_slice_1k/rcf_slice.lef

# The 1K settings source those of 2.0 and 2.1.
CHECK_SETTINGS_rcf_slice_1k := flow/rcf_slice_2_0/settings.tcl flow/rcf_slice_2_1/settings.tcl
CHECK_SETTINGS_beckum_rcf_1k := flow/beckum_rcf_2_0/settings.tcl flow/beckum_rcf_2_1/settings.tcl

# SIMULATIONS
# Scan shift and the known outputs after reset take the 1024x32's model.
$(foreach slice,$(CHECK_SLICES_1K),$(eval $(call slice_scan_shift_rule,$(slice))))
$(foreach top,$(CHECK_TOPS_1K),$(eval $(call top_scan_shift_rule,$(top))))
$(foreach top,$(CHECK_TOPS_1K),$(eval $(call reset_known_rule,$(top))))
$(foreach level,$(CHECK_SLICES_1K) $(CHECK_TOPS_1K),$(eval $(CHECKS)/scan_shift/$(level)/pass: SRAM_MODELS := $(call check_sram_models,$(level))))
$(foreach top,$(CHECK_TOPS_1K),$(eval $(call top_folder,$(top),reset_known)/pass: SRAM_MODELS := $(call check_sram_models,$(top))))

# TIMING
# Each session reads the 1024x32's Liberty views, and the top is timed flat
# with the 1K slice under its four instances.
$(foreach level,$(CHECK_SLICES_1K) $(CHECK_TOPS_1K),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
  $(eval $(call timing_rule,$(level),$(mode),$(corner))))))
$(foreach top,$(CHECK_TOPS_1K),$(eval $(call top_timing_rules,$(top))))

# SUPPLY CURRENT DENSITY
# From the currents of each 1K level's whole sign-off, with the 1024x32's
# abstract.
CURRENT_DENSITY_LEFS_1K := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(KIT)/sg13g2_sram/lef/$(CHECK_SRAM_rcf_slice_1k).lef

$(eval $(call current_density_rule,1k,rcf_slice,rcf_slice_1k,rcf_slice_1k,,$(CURRENT_DENSITY_LEFS_1K)))
$(eval $(call current_density_rule,1k,beckum_rcf,beckum_rcf_1k,beckum_rcf_1k,build/rcf_slice_1k/rcf_slice.lef,$(CURRENT_DENSITY_LEFS_1K)))

.PHONY: current-density-1k
current-density-1k: $(CURRENT_DENSITY)/current_density_1k_rcf_slice.txt $(CURRENT_DENSITY)/current_density_1k_beckum_rcf.txt

# STRICT ANTENNA DECK
ANTENNA_TOP_rcf_slice_1k := rcf_slice
ANTENNA_TOP_beckum_rcf_1k := beckum_rcf

.PHONY: antenna-strict-1k antenna-strict-rcf_slice_1k antenna-strict-beckum_rcf_1k
antenna-strict-rcf_slice_1k: $(ANTENNA)/rcf_slice_1k/pass
antenna-strict-beckum_rcf_1k: $(ANTENNA)/beckum_rcf_1k/pass
antenna-strict-1k: antenna-strict-rcf_slice_1k antenna-strict-beckum_rcf_1k

# RELEASE TARGET
# Every check of both 1K levels: the checks of each level and of the top
# that 2.2 ran, the floorplan on the new outlines, the spare cells, the
# supply current density from the whole sign-offs, which must have run
# first, the stricter antenna deck and the bad inputs of the new checks.
# The floorplan check is that of the layout rules on the placed database,
# since the clock tree's delay cells later hide the chains' clock roots
# from it, and it holds each level to its own limits' die area goal.
checks_1k = $(foreach slice,$(CHECK_SLICES_1K),$(call level_checks,$(slice))) $(foreach top,$(CHECK_TOPS_1K),$(call top_checks,$(top))) \
    $(foreach level,$(CHECK_SLICES_1K) $(CHECK_TOPS_1K),build/$(level)/floorplan.pass) \
    $(call spare_checks,$(CHECK_SLICES_1K) $(CHECK_TOPS_1K))

.PHONY: checks-1k cases-1k
checks-1k: $(checks_1k) $(if $(filter final,$(CHECK_STAGE)),current-density-1k antenna-strict-1k) cases-1k
	$(if $(filter final,$(CHECK_STAGE)),,@echo "checks-1k at stage $(CHECK_STAGE): the supply current density and the strict antenna deck were not run")

# SPARE PLAN OF THE 2.2 CHANGE
# The 2.2 change, written against the routed 2.1 netlists, is mapped onto
# the spare cells of each 1K layout without routing, as a measure of how
# far the 1K spares reach. The 1K netlists are synthesized anew, so the
# change's names are carried over by a committed name map, which the plan
# checks again on the layout it reads. SPARE_PLAN_1K_STAGE picks the DEF of
# a stage (place or final), and SPARE_PLAN_1K_DEF_level any other DEF, with
# its netlist beside it, so the plan runs on every call. On a placed DEF
# the registers of the change join the clock, reset and scan enable nets
# as they stand, before their trees.
SPARE_PLAN_1K := build/spare_plan_1k
SPARE_PLAN_1K_STAGE ?= $(CHECK_STAGE)
SPARE_PLAN_1K_PLACED ?= $(filter place,$(SPARE_PLAN_1K_STAGE))
spare_plan_1k_def = $(or $(SPARE_PLAN_1K_DEF_$(1)),build/$(1)/$(SPARE_PLAN_1K_STAGE).def)
spare_plan_1k_netlist = $(basename $(call spare_plan_1k_def,$(1))).v

# The plan takes spares up to 1,000 um away, so that its report gives every
# gate, and each gate is then held to a spare within 200 um.
SPARE_PLAN_1K_SEARCH := 1000
SPARE_PLAN_1K_REACH := 200

#   $(1) 1K level, $(2) 1.0 level
define spare_plan_rule_1k
$(SPARE_PLAN_1K)/$(1)/spare_plan.rpt: $(call spare_plan_1k_def,$(1)) $(call spare_plan_1k_netlist,$(1)) build/$(2)_2_1/final.def \
    eco/release_2_2/$(2).eco eco/release_3_0/$(2).map eco/name_map.py eco/net_check.py eco/spare_plan.py FORCE
	rm -rf $$(@D)
	mkdir -p $$(@D)
	python3 eco/name_map.py apply --before build/$(2)_2_1/final.def --layout $(call spare_plan_1k_def,$(1)) \
	  --change eco/release_2_2/$(2).eco --map eco/release_3_0/$(2).map --out $$(@D)/change.eco
	python3 eco/net_check.py $(call spare_plan_1k_netlist,$(1)) $$(@D)/change.eco
	status=0; python3 eco/spare_plan.py $(call spare_plan_1k_def,$(1)) $$(@D)/change.eco $$(@D)/plan.tcl --reach $(SPARE_PLAN_1K_SEARCH) \
	  --most $(SPARE_PLAN_1K_REACH) $(if $(SPARE_PLAN_1K_PLACED),--placed )--report $$@.part || status=$$$$?; \
	  cat $$@.part 2>/dev/null; exit $$$$status
	mv $$@.part $$@
endef
$(eval $(call spare_plan_rule_1k,rcf_slice_1k,rcf_slice))
$(eval $(call spare_plan_rule_1k,beckum_rcf_1k,beckum_rcf))

# The name maps are proposed from the functions of the nets in both
# netlists and reviewed before they are committed (eco/release_3_0/).
.PHONY: spare-plan-1k name-maps-1k spare-reach-1k
spare-plan-1k: $(SPARE_PLAN_1K)/rcf_slice_1k/spare_plan.rpt $(SPARE_PLAN_1K)/beckum_rcf_1k/spare_plan.rpt

name-maps-1k: $(call spare_plan_1k_def,rcf_slice_1k) $(call spare_plan_1k_def,beckum_rcf_1k) eco/name_map.py
	$(foreach level,rcf_slice beckum_rcf,python3 eco/name_map.py propose --before build/$(level)_2_1/final.def \
	  --after $(call spare_plan_1k_def,$(level)_1k) --change eco/release_2_2/$(level).eco --map eco/release_3_0/$(level).map;)

# Each 1K spare group's distance to the logic round it, on the same DEF.
# The folder is named in a make include read after this one.
SPARE_REACH_DATABASE_rcf_slice_1k = $(call spare_plan_1k_def,rcf_slice_1k)
SPARE_REACH_DATABASE_beckum_rcf_1k = $(call spare_plan_1k_def,beckum_rcf_1k)

spare-reach-1k: $$(SPARE_REACH)/rcf_slice_1k/report.txt $$(SPARE_REACH)/beckum_rcf_1k/report.txt

# BAD INPUTS
# Those that need no layout run in check-cases: a gate with its only spare
# 397 um away, and a name map that claims a function which the net does not
# carry. Those that read a 1K layout or view run with the 1K checks: the
# placed slice against a die area goal smaller than its outline, the
# routed slice with one spare scan flop's scan enable taken off its tie
# and put on scan_en, and the 1K top's slow model with the first arc of
# pf_fail[0] taken out, which the comparison with the 2.2 model must
# refuse. They read only what the 1K lane of a release run builds.
CASES_1K := build/checks/cases-1k
CASES_1K_MODEL ?= $(HANDOFF)/beckum_rcf_1k/beckum_rcf_slow.lib
CASES_1K_DEF := build/rcf_slice_1k/final.def

.PHONY: eco-cases-1k
check-cases: eco-cases-1k
eco-cases-1k:
	mkdir -p $(CASES)
	$(call expect_failure,python3 eco/spare_plan.py tests/cases/eco_far_spare.def tests/cases/eco_far_spare.eco $(CASES)/eco_far_plan.tcl \
	  --reach $(SPARE_PLAN_1K_SEARCH) --most $(SPARE_PLAN_1K_REACH) \
	  --report $(CASES)/eco_far_plan.rpt,eco_far_spare,FAIL: gate extra (sg13g2_nor2_1) is 396.7 um from its spare spare_0_0_nor2_1)
	$(call expect_failure,python3 eco/name_map.py apply --before tests/cases/eco_small.def --layout tests/cases/eco_small.def \
	  --change tests/cases/eco_missing_net.eco --map tests/cases/eco_wrong.map \
	  --out $(CASES)/eco_wrong_map.eco,eco_wrong_map,does not carry the same function of u_regs.third)

cases-1k: CASES := $(CASES_1K)
cases-1k: build/rcf_slice_1k/6_detail_place.odb $(CASES_1K_DEF) scripts/check_floorplan.tcl scripts/spare_cells.tcl $(CASES_1K_MODEL) \
    scripts/compare_models.py tests/cases/drop_arc.py
	rm -rf $(CASES_1K)
	mkdir -p $(CASES_1K)
	sed 's/^max = 1750000$$/max = 1000000/' signoff/rcf_slice_1k.limits.toml > $(CASES_1K)/small_die.limits.toml
	! cmp -s signoff/rcf_slice_1k.limits.toml $(CASES_1K)/small_die.limits.toml
	$(call expect_failure,LEVEL=rcf_slice_1k STAGE=6_detail_place LEVEL_LIMITS=$(CASES_1K)/small_die.limits.toml \
	  $(PNR) scripts/check_floorplan.tcl,floorplan_die_area,FAIL: die area [0-9]* um2 is over the goal of 1000000 um2)
	spare=$$(grep -m 1 -o 'spare_[0-9]*_[0-9]*_sdfrbp_1 SCE' $(CASES_1K_DEF) | cut -d ' ' -f 1); test -n "$$spare"; \
	  sed -e "s/ ( $$spare SCE )//" -e "s/^\(    - scan_en ( PIN scan_en )\)/\1 ( $$spare SCE )/" $(CASES_1K_DEF) > $(CASES_1K)/enabled_spare.def
	test "$$(diff $(CASES_1K_DEF) $(CASES_1K)/enabled_spare.def | grep -c '^>')" -eq 2
	$(call expect_failure,LEVEL=rcf_slice_1k OUT=$(CASES_1K)/enabled_spare DATABASE=$(CASES_1K)/enabled_spare.def \
	  $(PNR) scripts/spare_cells.tcl,spare_scan_enable,SCE is on net scan_en$(comma) not on a tie-low net of group)
	python3 tests/cases/drop_arc.py $(CASES_1K_MODEL) 'pf_fail[0]' $(CASES_1K)/lost_arc_slow.lib
	$(call expect_failure,python3 scripts/compare_models.py --name lost_arc --cell beckum_rcf --labels 1K lost --corners slow \
	  --reference $(CASES_1K_MODEL) --model $(CASES_1K)/lost_arc_slow.lib --fail-lost \
	  --report $(CASES_1K)/lost_arc.txt,compare_models_lost_arc,FAIL: slow: arc pf_fail\[0\] from .* of 1K is missing from lost)

# TOP AGAINST FLAT
# The worst path of each group that leaves or enters the 1K top's own
# logic, timed flat with the slices' netlists and parasitics, to be read
# beside the top's own final timing on the slices' views. It is a report
# and judges nothing.
TOP_FLAT_1K := $(CHECKS)/top_flat/beckum_rcf_1k

define top_flat_rule_1k
$(TOP_FLAT_1K)/$(1)_$(2)/groups.txt: scripts/flat_top_paths.tcl constraints/beckum_rcf_1k_$(1).sdc \
    $(call check_netlists,beckum_rcf_1k) $(call check_spefs,beckum_rcf_1k,$(2))
	mkdir -p $$(@D)
	LEVEL=beckum_rcf_1k DESIGN=beckum_rcf MODE=$(1) CORNER=$(2) OUT=$$(@D) SRAM_MASTER=$(CHECK_SRAM_beckum_rcf_1k) \
	  NETLISTS="$(call check_netlists,beckum_rcf_1k)" SPEF="$(call check_spefs,beckum_rcf_1k,$(2))" \
	  $$(PNR) scripts/flat_top_paths.tcl > $$(@D)/paths.log 2>&1 || { tail -20 $$(@D)/paths.log; exit 1; }
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call top_flat_rule_1k,$(mode),$(corner)))))

.PHONY: top-flat-1k
top-flat-1k: $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(TOP_FLAT_1K)/$(mode)_$(corner)/groups.txt))
	for file in $^; do echo "$$file"; cat $$file; done
