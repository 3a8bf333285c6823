# LAYOUT STAGES
# Each stage reads the database of the one before it and writes its own,
# so a stage can be rerun alone. Logs sit beside the databases.
FLOW_COMMON := flow/settings.tcl flow/open.tcl
SLICE_SDC := constraints/rcf_slice_func.sdc

define run_stage
LEVEL=$(1) THREADS=$(or $(4),$(THREADS)) $(PNR) $(2) > build/$(1)/$(3).log 2>&1 || { tail -20 build/$(1)/$(3).log; exit 1; }
endef

# SLICE
# Each stage depends on a stamp of its inputs' content, so it reruns on a
# changed script, setting or database and not on a new date. The stages
# behind placement load all three corners and both modes.
SLICE_SETTINGS := $(FLOW_COMMON) flow/rcf_slice/settings.tcl
SLICE_CORNERS := slow typ fast
SLICE_MODES := constraints/rcf_slice_func.sdc constraints/rcf_slice_shift.sdc
SLICE_STAGE_COMMON := $(SLICE_SETTINGS) flow/modes.tcl $(SLICE_MODES)

build/rcf_slice/1_floorplan.stamp: build/rcf_slice/synth.v $(SLICE_SDC) $(SLICE_SETTINGS) flow/tracks.tcl flow/pins.tcl \
    flow/rcf_slice/pins.txt flow/rcf_slice/floorplan.tcl FORCE
	$(stamp_recipe)

build/rcf_slice/1_floorplan.odb: build/rcf_slice/1_floorplan.stamp
	$(call run_stage,rcf_slice,flow/rcf_slice/floorplan.tcl,1_floorplan)

build/rcf_slice/2_scan.stamp: build/rcf_slice/1_floorplan.odb flow/scan_swap.tcl $(SLICE_SETTINGS) FORCE
	$(stamp_recipe)

build/rcf_slice/2_scan.odb: build/rcf_slice/2_scan.stamp
	$(call run_stage,rcf_slice,flow/scan_swap.tcl,2_scan)

build/rcf_slice/3_grid.stamp: build/rcf_slice/2_scan.odb flow/rcf_slice/grid.tcl $(SLICE_SETTINGS) FORCE
	$(stamp_recipe)

build/rcf_slice/3_grid.odb: build/rcf_slice/3_grid.stamp
	$(call run_stage,rcf_slice,flow/rcf_slice/grid.tcl,3_grid)

build/rcf_slice/4_global_place.stamp: build/rcf_slice/3_grid.odb flow/global_place.tcl $(SLICE_SETTINGS) FORCE
	$(stamp_recipe)

build/rcf_slice/4_global_place.odb: build/rcf_slice/4_global_place.stamp
	$(call run_stage,rcf_slice,flow/global_place.tcl,4_global_place)

build/rcf_slice/5_scan_stitch.stamp: build/rcf_slice/4_global_place.odb flow/scan_stitch.tcl $(SLICE_SETTINGS) FORCE
	$(stamp_recipe)

build/rcf_slice/5_scan_stitch.odb: build/rcf_slice/5_scan_stitch.stamp
	$(call run_stage,rcf_slice,flow/scan_stitch.tcl,5_scan_stitch)

build/rcf_slice/6_detail_place.stamp: build/rcf_slice/5_scan_stitch.odb flow/detail_place.tcl $(SLICE_SETTINGS) FORCE
	$(stamp_recipe)

build/rcf_slice/6_detail_place.odb build/rcf_slice/place.def build/rcf_slice/place.v &: build/rcf_slice/6_detail_place.stamp
	$(call run_stage,rcf_slice,flow/detail_place.tcl,6_detail_place)

build/rcf_slice/7_clock_tree.stamp: build/rcf_slice/6_detail_place.odb flow/clock_tree.tcl tools/clock_tree_options.tcl \
    $(SLICE_STAGE_COMMON) FORCE
	$(stamp_recipe)

build/rcf_slice/7_clock_tree.odb: build/rcf_slice/7_clock_tree.stamp
	CORNERS="$(SLICE_CORNERS)" $(call run_stage,rcf_slice,flow/clock_tree.tcl,7_clock_tree)

build/rcf_slice/8_global_route.stamp: build/rcf_slice/7_clock_tree.odb flow/route_global.tcl $(SLICE_STAGE_COMMON) FORCE
	$(stamp_recipe)

build/rcf_slice/8_global_route.odb: build/rcf_slice/8_global_route.stamp
	CORNERS="$(SLICE_CORNERS)" $(call run_stage,rcf_slice,flow/route_global.tcl,8_global_route)

# The router runs on 8 threads whatever THREADS says.
build/rcf_slice/9_detail_route.stamp: build/rcf_slice/8_global_route.odb flow/route_detail.tcl $(SLICE_STAGE_COMMON) FORCE
	$(stamp_recipe)

build/rcf_slice/9_detail_route.odb build/rcf_slice/final.def build/rcf_slice/final.v build/rcf_slice/final_pg.v &: \
    build/rcf_slice/9_detail_route.stamp
	CORNERS="$(SLICE_CORNERS)" $(call run_stage,rcf_slice,flow/route_detail.tcl,9_detail_route,8)

# EXTRACTION AND FINAL TIMING
# A routed level is extracted and timed as the sign-off does it: the kit's
# extraction rules on the DEF, wire capacitance scaled by corner, one mode
# and one corner a session. OpenROAD runs both, because the router's own
# extraction and timer read up to 0.15 ns away from the sign-off's (run
# record Flow and sign-off timing correlation).
STA = openroad -no_init -no_splash -exit -threads $(THREADS)
FINAL_MODES := func shift
FINAL_CORNERS := slow typ fast
FINAL_VIEWS_rcf_slice :=
FINAL_VIEWS_beckum_rcf = $(TOP_VIEWS)

build/%/final.spef build/%/final_slow.spef build/%/final_typ.spef build/%/final_fast.spef: build/%/final.def flow/extract.tcl \
    $(FLOW_COMMON) flow/%/settings.tcl $$(FINAL_VIEWS_$$*)
	LEVEL=$* THREADS=$(THREADS) $(STA) flow/extract.tcl > build/$*/extract.log 2>&1 || { tail -20 build/$*/extract.log; exit 1; }

define final_timing_rule
build/$(1)/reports/final_timing_$(2)_$(3).rpt: build/$(1)/final.def build/$(1)/final_$(3).spef flow/final_timing.tcl \
    constraints/$(1)_$(2).sdc $(FLOW_COMMON) flow/$(1)/settings.tcl $$$$(FINAL_VIEWS_$(1))
	LEVEL=$(1) MODE=$(2) CORNER=$(3) THREADS=$(THREADS) $$(STA) flow/final_timing.tcl \
	  > build/$(1)/final_timing_$(2)_$(3).log 2>&1 || { tail -20 build/$(1)/final_timing_$(2)_$(3).log; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach mode,$(FINAL_MODES),$(foreach corner,$(FINAL_CORNERS),\
  $(eval $(call final_timing_rule,$(level),$(mode),$(corner))))))

final_timing_reports = $(foreach mode,$(FINAL_MODES),$(foreach corner,$(FINAL_CORNERS),build/$(1)/reports/final_timing_$(mode)_$(corner).rpt))

.PHONY: final-timing-slice final-timing-top
final-timing-slice: $(call final_timing_reports,rcf_slice)
final-timing-top: $(call final_timing_reports,beckum_rcf)

# GDS
# The kit's cell and SRAM layouts are merged under the routed DEF, with
# pin shapes and labels on the layers that the kit's decks read.
GDS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GDS_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
SLICE_GDS_LEFS := $(GDS_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(GDS_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(GDS_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
SLICE_GDS_CELLS := $(GDS_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(GDS_KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds

build/rcf_slice/final.gds: build/rcf_slice/final.def flow/merge_gds.py
	python3 flow/merge_gds.py $< $(GDS_MAP) $@ --lef $(SLICE_GDS_LEFS) --gds $(SLICE_GDS_CELLS) > build/rcf_slice/gds.log 2>&1 \
	  || { tail -20 build/rcf_slice/gds.log; exit 1; }
	cat build/rcf_slice/gds.log

.PHONY: route-slice
route-slice: build/rcf_slice/final.gds $(foreach corner,$(SLICE_CORNERS),build/rcf_slice/final_$(corner).spef)

# CHECKS
# The placement that continuous integration runs goes on to legal places,
# and fails on a constraint gap, a constraint that matches nothing, an
# illegal cell or macro, a loose supply, or a miss of the floorplan and
# scan targets.
build/%/place.pass: build/%/6_detail_place.odb flow/check_place.tcl
	$(call run_stage,$*,flow/check_place.tcl,check_place)
	touch $@

build/%/floorplan.pass: build/%/6_detail_place.odb scripts/check_floorplan.tcl signoff/%.limits.toml
	LEVEL=$* STAGE=6_detail_place $(PNR) scripts/check_floorplan.tcl > build/$*/check_floorplan.log 2>&1 || { tail -20 build/$*/check_floorplan.log; exit 1; }
	grep -h "utilization\|density\|scan chains" build/$*/check_floorplan.log
	touch $@

.PHONY: place-slice check-floorplan-slice
place-slice: build/rcf_slice/place.pass build/rcf_slice/floorplan.pass
check-floorplan-slice: build/rcf_slice/floorplan.pass

# PICTURES
# Pictures come from the OpenROAD viewer, which reads the placed DEF.
build/rcf_slice/place.png: build/rcf_slice/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< WIDTH=1600 IMAGE=$@ openroad -no_init -exit flow/picture.tcl > $(basename $@)_picture.log 2>&1

# The routed picture is committed for the documents, so it is drawn small.
doc/images/rcf_slice.png: build/rcf_slice/final.def flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$< WIDTH=800 IMAGE=$@ openroad -no_init -exit flow/picture.tcl > build/rcf_slice/final_picture.log 2>&1 \
	  || { tail -20 build/rcf_slice/final_picture.log; exit 1; }

# SLICE ABSTRACT
# The top sees the slice as a LEF outline and one timing view a corner,
# written from constraints without the driving cells, which would count
# into every arc of the view. Each corner has a session of its own.
SLICE_ABSTRACT_FROM ?= 9_detail_route

build/rcf_slice/abstract.sdc: $(SLICE_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

define abstract_recipe
LEVEL=rcf_slice CORNERS=$(1) ABSTRACT_FROM=$(SLICE_ABSTRACT_FROM) SDC=build/rcf_slice/abstract.sdc THREADS=$(THREADS) \
  $(PNR) flow/rcf_slice/abstract.tcl > build/rcf_slice/abstract_$(1).log 2>&1 || { tail -20 build/rcf_slice/abstract_$(1).log; exit 1; }
endef

build/rcf_slice/rcf_slice.lef build/rcf_slice/rcf_slice_slow.lib &: build/rcf_slice/$(SLICE_ABSTRACT_FROM).odb \
    build/rcf_slice/abstract.sdc flow/rcf_slice/abstract.tcl
	$(call abstract_recipe,slow)

build/rcf_slice/rcf_slice_typ.lib: build/rcf_slice/rcf_slice_slow.lib
	$(call abstract_recipe,typ)

build/rcf_slice/rcf_slice_fast.lib: build/rcf_slice/rcf_slice_slow.lib
	$(call abstract_recipe,fast)

.PHONY: abstract-slice
abstract-slice: build/rcf_slice/rcf_slice.lef build/rcf_slice/rcf_slice_slow.lib build/rcf_slice/rcf_slice_typ.lib \
    build/rcf_slice/rcf_slice_fast.lib
