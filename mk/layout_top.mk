# STAGES
TOP_SDC := constraints/beckum_rcf_func.sdc
TOP_VIEWS := build/rcf_slice/rcf_slice.lef build/rcf_slice/rcf_slice_slow.lib build/rcf_slice/rcf_slice_typ.lib \
    build/rcf_slice/rcf_slice_fast.lib

build/beckum_rcf/1_floorplan.odb: build/beckum_rcf/synth.v $(TOP_SDC) $(TOP_VIEWS) $(FLOW_COMMON) flow/tracks.tcl \
    flow/pins.tcl flow/beckum_rcf/settings.tcl flow/beckum_rcf/pins.txt flow/beckum_rcf/floorplan.tcl
	$(call run_stage,beckum_rcf,flow/beckum_rcf/floorplan.tcl,1_floorplan)

build/beckum_rcf/2_scan.odb: build/beckum_rcf/1_floorplan.odb flow/scan_swap.tcl
	$(call run_stage,beckum_rcf,flow/scan_swap.tcl,2_scan)

build/beckum_rcf/3_grid.odb: build/beckum_rcf/2_scan.odb flow/beckum_rcf/grid.tcl
	$(call run_stage,beckum_rcf,flow/beckum_rcf/grid.tcl,3_grid)

build/beckum_rcf/4_global_place.odb: build/beckum_rcf/3_grid.odb flow/global_place.tcl
	$(call run_stage,beckum_rcf,flow/global_place.tcl,4_global_place)

build/beckum_rcf/5_scan_stitch.odb: build/beckum_rcf/4_global_place.odb flow/scan_stitch.tcl
	$(call run_stage,beckum_rcf,flow/scan_stitch.tcl,5_scan_stitch)

build/beckum_rcf/6_detail_place.odb build/beckum_rcf/place.def build/beckum_rcf/place.v &: \
    build/beckum_rcf/5_scan_stitch.odb flow/beckum_rcf/detail_place.tcl
	$(call run_stage,beckum_rcf,flow/beckum_rcf/detail_place.tcl,6_detail_place)

build/beckum_rcf/7_global_route.odb: build/beckum_rcf/6_detail_place.odb flow/beckum_rcf/global_route.tcl flow/beckum_rcf/route_regions.tcl
	$(call run_stage,beckum_rcf,flow/beckum_rcf/global_route.tcl,7_global_route)

.PHONY: place-top route-top
place-top: build/beckum_rcf/6_detail_place.odb
route-top: build/beckum_rcf/7_global_route.odb

# BACK END
# The stages behind placement load all three corners and both modes. The
# trial global route above only judges the floorplan; the clock tree starts
# from the legal placement.
TOP_CORNERS := slow typ fast
TOP_STAGE_COMMON := $(FLOW_COMMON) flow/beckum_rcf/settings.tcl flow/modes.tcl $(TOP_VIEWS) \
    constraints/beckum_rcf_func.sdc constraints/beckum_rcf_shift.sdc

build/beckum_rcf/7_clock_tree.odb: build/beckum_rcf/6_detail_place.odb flow/beckum_rcf/clock_tree.tcl \
    tools/clock_tree_options.tcl $(TOP_STAGE_COMMON)
	CORNERS="$(TOP_CORNERS)" $(call run_stage,beckum_rcf,flow/beckum_rcf/clock_tree.tcl,7_clock_tree)

build/beckum_rcf/8_global_route.odb: build/beckum_rcf/7_clock_tree.odb flow/beckum_rcf/route_global.tcl flow/route_estimates.tcl \
    tools/estimate_rules.tcl $(TOP_STAGE_COMMON)
	CORNERS="$(TOP_CORNERS)" $(call run_stage,beckum_rcf,flow/beckum_rcf/route_global.tcl,8_global_route)

build/beckum_rcf/9_detail_route.odb build/beckum_rcf/final.def build/beckum_rcf/final.v build/beckum_rcf/final_pg.v &: \
    build/beckum_rcf/8_global_route.odb flow/route_detail.tcl $(TOP_STAGE_COMMON)
	CORNERS="$(TOP_CORNERS)" $(call run_stage,beckum_rcf,flow/route_detail.tcl,9_detail_route,8)

# The slices come in as their own routed GDS, under the top's cells and
# wires.
TOP_GDS_LEFS := $(SLICE_GDS_LEFS) $(abspath build/rcf_slice/rcf_slice.lef)
TOP_GDS_CELLS := $(SLICE_GDS_CELLS) $(abspath build/rcf_slice/final.gds)

build/beckum_rcf/final.gds: build/beckum_rcf/final.def build/rcf_slice/final.gds flow/merge_gds.py
	python3 flow/merge_gds.py $< $(GDS_MAP) $@ --lef $(TOP_GDS_LEFS) --gds $(TOP_GDS_CELLS) > build/beckum_rcf/gds.log 2>&1 \
	  || { tail -20 build/beckum_rcf/gds.log; exit 1; }
	cat build/beckum_rcf/gds.log

.PHONY: finish-top
finish-top: build/beckum_rcf/final.gds $(foreach corner,$(TOP_CORNERS),build/beckum_rcf/final_$(corner).spef)

.PHONY: check-floorplan-top
check-floorplan-top: build/beckum_rcf/floorplan.pass

# PICTURE
build/beckum_rcf/place.png: build/beckum_rcf/place.def build/rcf_slice/rcf_slice.lef flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< BLOCK_LEFS=build/rcf_slice/rcf_slice.lef WIDTH=1600 IMAGE=$@ \
	  openroad -no_init -exit flow/picture.tcl > $(basename $@)_picture.log 2>&1

# The routed picture is committed for the documents, so it is drawn small.
doc/images/beckum_rcf.png: build/beckum_rcf/final.def build/rcf_slice/rcf_slice.lef flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$< BLOCK_LEFS=build/rcf_slice/rcf_slice.lef WIDTH=800 IMAGE=$@ \
	  openroad -no_init -exit flow/picture.tcl > build/beckum_rcf/final_picture.log 2>&1 \
	  || { tail -20 build/beckum_rcf/final_picture.log; exit 1; }
