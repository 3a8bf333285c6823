# STAGES
TOP_SDC := constraints/beckum_rcf_func.sdc
TOP_VIEWS := build/rcf_slice/rcf_slice.lef build/rcf_slice/rcf_slice_slow.lib build/rcf_slice/rcf_slice_fast.lib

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
    build/beckum_rcf/5_scan_stitch.odb flow/detail_place.tcl
	$(call run_stage,beckum_rcf,flow/detail_place.tcl,6_detail_place)

build/beckum_rcf/7_global_route.odb: build/beckum_rcf/6_detail_place.odb flow/beckum_rcf/global_route.tcl flow/beckum_rcf/route_regions.tcl
	$(call run_stage,beckum_rcf,flow/beckum_rcf/global_route.tcl,7_global_route)

.PHONY: place-top route-top
place-top: build/beckum_rcf/6_detail_place.odb
route-top: build/beckum_rcf/7_global_route.odb

.PHONY: check-floorplan-top
check-floorplan-top: build/beckum_rcf/floorplan.pass

# PICTURE
build/beckum_rcf/place.png: build/beckum_rcf/place.def build/rcf_slice/rcf_slice.lef flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< BLOCK_LEFS=build/rcf_slice/rcf_slice.lef WIDTH=1600 IMAGE=$@ \
	  openroad -no_init -exit flow/picture.tcl > $(basename $@)_picture.log 2>&1
