# RELEASE 2.2 LAYOUT
# Release 2.2 is the routed 2.1 slice and top, changed in their metal and
# via layers on the 2.1 spare cells. Each level starts from a copy of its
# routed 2.1 database. The change of each level is a gate list in
# eco/release_2_2, which the plan maps onto the nearest free spares, and
# the ECO stage connects them and routes the nets whose pins changed.
SLICE_2_2 := build/rcf_slice_2_2
TOP_2_2 := build/beckum_rcf_2_2
CORNERS_2_2 := slow typ fast
MODES_2_2 := func shift
VIEWS_2_2_rcf_slice_2_2 :=
VIEWS_2_2_beckum_rcf_2_2 := $(SLICE_2_2)/rcf_slice.lef $(SLICE_2_2)/rcf_slice_slow.lib $(SLICE_2_2)/rcf_slice_typ.lib \
    $(SLICE_2_2)/rcf_slice_fast.lib

# GATE LISTS
CHANGES_2_2_rcf_slice := eco/release_2_2/rcf_slice.eco eco/release_2_2/rcf_slice_fill_level.eco
CHANGES_2_2_beckum_rcf := eco/release_2_2/beckum_rcf.eco

#   $(1) level, $(2) 1.0 level
define layout_2_2
SETTINGS_2_2_$(1) := $(FLOW_COMMON) flow/$(2)/settings.tcl flow/$(2)_2_0/settings.tcl flow/$(2)_2_1/settings.tcl \
    flow/$(1)/settings.tcl constraints/$(1)_func.sdc $(VIEWS_2_2_$(1))

# START
build/$(1)/0_start.stamp: build/$(2)_2_1/10_route_repair.odb build/$(2)_2_1/final.def FORCE
	$$(stamp_recipe)

build/$(1)/0_start.odb: build/$(1)/0_start.stamp
	cp build/$(2)_2_1/10_route_repair.odb $$@

# PLAN
# The gate lists of a level are planned together, so that the change is
# laid out once.
build/$(1)/plan.stamp: build/$(2)_2_1/final.def build/$(2)_2_1/final.v $(CHANGES_2_2_$(2)) eco/spare_plan.py eco/net_check.py FORCE
	$$(stamp_recipe)

build/$(1)/plan.tcl build/$(1)/reports/spare_plan.rpt &: build/$(1)/plan.stamp
	mkdir -p build/$(1)/reports
	cat $(CHANGES_2_2_$(2)) > build/$(1)/change.eco
	python3 eco/net_check.py build/$(2)_2_1/final.v build/$(1)/change.eco
	python3 eco/spare_plan.py build/$(2)_2_1/final.def build/$(1)/change.eco build/$(1)/plan.tcl \
	  --reach $(ECO_SPARE_REACH) --report build/$(1)/reports/spare_plan.rpt

# ECO
# The router runs on 8 threads whatever THREADS says, as in 2.1.
build/$(1)/1_eco.stamp: build/$(1)/0_start.odb build/$(1)/plan.tcl eco/spare_eco.tcl eco/common.tcl $$(SETTINGS_2_2_$(1)) FORCE
	$$(stamp_recipe)

build/$(1)/1_eco.odb build/$(1)/final.def build/$(1)/final.v build/$(1)/final_pg.v &: build/$(1)/1_eco.stamp
	PLAN=build/$(1)/plan.tcl $$(call run_stage,$(1),eco/spare_eco.tcl,1_eco,8)
	grep -h "spare ECO\|nets to route again\|detailed route call" build/$(1)/1_eco.log

# EXTRACTION
build/$(1)/extract.stamp: build/$(1)/final.def flow/extract.tcl $$(SETTINGS_2_2_$(1)) FORCE
	$$(stamp_recipe)

build/$(1)/final.spef $(foreach corner,$(CORNERS_2_2),build/$(1)/final_$(corner).spef) &: build/$(1)/extract.stamp
	LEVEL=$(1) THREADS=$$(THREADS) $$(STA) flow/extract.tcl > build/$(1)/extract.log 2>&1 || { tail -20 build/$(1)/extract.log; exit 1; }
endef

#   $(1) level, $(2) mode, $(3) corner
define final_timing_2_2
build/$(1)/reports/final_timing_$(2)_$(3).stamp: build/$(1)/final.def build/$(1)/final_$(3).spef flow/final_timing.tcl \
    constraints/$(1)_$(2).sdc $$(SETTINGS_2_2_$(1)) FORCE
	$$(stamp_recipe)

build/$(1)/reports/final_timing_$(2)_$(3).rpt: build/$(1)/reports/final_timing_$(2)_$(3).stamp
	LEVEL=$(1) MODE=$(2) CORNER=$(3) THREADS=$$(THREADS) $$(STA) flow/final_timing.tcl \
	  > build/$(1)/final_timing_$(2)_$(3).log 2>&1 || { tail -20 build/$(1)/final_timing_$(2)_$(3).log; exit 1; }
endef

# A spare further than this from where its gate would sit is not taken
# (specification, section Release 2.2 ECO).
ECO_SPARE_REACH := 800

$(eval $(call layout_2_2,rcf_slice_2_2,rcf_slice))
$(eval $(call layout_2_2,beckum_rcf_2_2,beckum_rcf))
$(foreach level,rcf_slice_2_2 beckum_rcf_2_2,$(foreach mode,$(MODES_2_2),$(foreach corner,$(CORNERS_2_2),\
  $(eval $(call final_timing_2_2,$(level),$(mode),$(corner))))))

final_timing_reports_2_2 = $(foreach mode,$(MODES_2_2),$(foreach corner,$(CORNERS_2_2),build/$(1)/reports/final_timing_$(mode)_$(corner).rpt))

# SLICE VIEWS
# From the ECO's database on its extracted wires, one corner a session, as
# the 1.0 views were written. The 2.0 and 2.1 views came from placement
# estimates, which read the long wires of the change up to 2 ns slow and
# gave the 2.2 slice a minimum cclk period of 8.58 ns. The views leave
# scan_en free, as the hand-off views do, so that the top's own timing and
# sign-off have an arc into each slice's scan_en pin.
$(SLICE_2_2)/abstract.sdc: constraints/rcf_slice_2_2_func.sdc
	mkdir -p $(@D)
	test "$$(grep -c '^set_case_analysis 0 \[get_ports scan_en\]$$' $<)" -eq 1
	grep -v -e '^set_driving_cell' -e '^set_case_analysis 0 \[get_ports scan_en\]$$' $< > $@

$(SLICE_2_2)/views.stamp: $(SLICE_2_2)/1_eco.odb $(SLICE_2_2)/final.spef $(SLICE_2_2)/abstract.sdc flow/rcf_slice/abstract_routed.tcl \
    $(SETTINGS_2_2_rcf_slice_2_2) FORCE
	$(stamp_recipe)

$(VIEWS_2_2_beckum_rcf_2_2) &: $(SLICE_2_2)/views.stamp
	for corner in $(CORNERS_2_2); do \
	  LEVEL=rcf_slice_2_2 CORNERS=$$corner ABSTRACT_FROM=1_eco SDC=$(SLICE_2_2)/abstract.sdc THREADS=$(THREADS) \
	    $(PNR) flow/rcf_slice/abstract_routed.tcl > $(SLICE_2_2)/abstract_$$corner.log 2>&1 || { tail -20 $(SLICE_2_2)/abstract_$$corner.log; exit 1; }; \
	done

# GDS
$(SLICE_2_2)/gds.stamp: $(SLICE_2_2)/final.def flow/merge_gds.py FORCE
	$(stamp_recipe)

$(SLICE_2_2)/final.gds: $(SLICE_2_2)/gds.stamp
	python3 flow/merge_gds.py $(SLICE_2_2)/final.def $(GDS_MAP) $@ --lef $(SLICE_GDS_LEFS) --gds $(SLICE_GDS_CELLS) \
	  > $(SLICE_2_2)/gds.log 2>&1 || { tail -20 $(SLICE_2_2)/gds.log; exit 1; }
	cat $(SLICE_2_2)/gds.log

$(TOP_2_2)/gds.stamp: $(TOP_2_2)/final.def $(SLICE_2_2)/final.gds $(SLICE_2_2)/rcf_slice.lef flow/merge_gds.py FORCE
	$(stamp_recipe)

$(TOP_2_2)/final.gds: $(TOP_2_2)/gds.stamp
	python3 flow/merge_gds.py $(TOP_2_2)/final.def $(GDS_MAP) $@ --lef $(SLICE_GDS_LEFS) $(abspath $(SLICE_2_2)/rcf_slice.lef) \
	  --gds $(SLICE_GDS_CELLS) $(abspath $(SLICE_2_2)/final.gds) > $(TOP_2_2)/gds.log 2>&1 || { tail -20 $(TOP_2_2)/gds.log; exit 1; }
	cat $(TOP_2_2)/gds.log

# LEVELS
.PHONY: slice-2.2 top-2.2 release-2.2
slice-2.2: $(SLICE_2_2)/final.gds $(SLICE_2_2)/final.spef $(call final_timing_reports_2_2,rcf_slice_2_2) $(VIEWS_2_2_beckum_rcf_2_2)
top-2.2: $(TOP_2_2)/final.gds $(TOP_2_2)/final.spef $(call final_timing_reports_2_2,beckum_rcf_2_2)
# The sign-off of each 2.2 level also reads the 2.2 sources and their
# synthesized netlist, which the change in metal itself does not need.
release-2.2: sources-2.2 synth-2.2 slice-2.2 top-2.2

# PICTURES
doc/images/rcf_slice_2_2.png: $(SLICE_2_2)/final.def flow/picture.tcl
	mkdir -p $(@D)
	$(call picture_2_1,$<,,800,$(SLICE_2_2)/final_picture.log)

doc/images/beckum_rcf_2_2.png: $(TOP_2_2)/final.def $(SLICE_2_2)/rcf_slice.lef flow/picture.tcl
	mkdir -p $(@D)
	$(call picture_2_1,$<,$(SLICE_2_2)/rcf_slice.lef,800,$(TOP_2_2)/final_picture.log)

# BAD INPUTS OF THE ECO SCRIPTS
.PHONY: eco-cases-2.2
check-cases: eco-cases-2.2
eco-cases-2.2:
	mkdir -p $(CASES)
	$(call expect_failure,python3 eco/net_check.py tests/cases/eco_small.v tests/cases/eco_wrong_function.eco,eco_net_check,net check: 3 failures)
	$(call expect_failure,python3 eco/spare_plan.py tests/cases/eco_small.def tests/cases/eco_missing_net.eco $(CASES)/eco_plan.tcl \
	  --report $(CASES)/eco_plan.rpt,eco_spare_plan,net u_regs.third is not in the layout)

# SPARE REACH
# Each used spare's wires to the cells that it joins, on the 2.2 layouts.
build/rcf_slice_2_2/used_spares.txt build/beckum_rcf_2_2/used_spares.txt: build/%/used_spares.txt: build/%/1_eco.odb
	awk '{print $$2}' build/$*/1_eco_spares.txt > $@

SPARE_USED_rcf_slice_2_2 := build/rcf_slice_2_2/used_spares.txt
SPARE_USED_beckum_rcf_2_2 := build/beckum_rcf_2_2/used_spares.txt

.PHONY: spare-reach-2.2
spare-reach-2.2: build/rcf_slice_2_2/used_spares.txt build/beckum_rcf_2_2/used_spares.txt
	$(MAKE) --no-print-directory $(SPARE_REACH)/rcf_slice_2_2/report.txt $(SPARE_REACH)/beckum_rcf_2_2/report.txt

# TIMING OF THE USED SPARES
build/rcf_slice_2_2/reports/eco_paths.rpt build/beckum_rcf_2_2/reports/eco_paths.rpt: build/%/reports/eco_paths.rpt: \
    build/%/used_spares.txt build/%/final.def build/%/final_slow.spef scripts/eco_paths.tcl
	LEVEL=$* USED=build/$*/used_spares.txt OUT=$@ THREADS=$(THREADS) $(STA) scripts/eco_paths.tcl > build/$*/eco_paths.log 2>&1 \
	  || { tail -20 build/$*/eco_paths.log; exit 1; }

.PHONY: eco-paths-2.2
eco-paths-2.2: build/rcf_slice_2_2/reports/eco_paths.rpt build/beckum_rcf_2_2/reports/eco_paths.rpt
