# LAYOUT STAGES
# Each stage reads the database of the one before it and writes its own,
# so a stage can be rerun alone. Logs sit beside the databases.
FLOW_COMMON := flow/settings.tcl flow/open.tcl
SLICE_SDC := constraints/rcf_slice_func.sdc
TOP_SDC := constraints/beckum_rcf_func.sdc

define run_stage
LEVEL=$(1) THREADS=$(THREADS) $(PNR) $(2) > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
endef

# SLICE
build/rcf_slice/1_floorplan.odb: build/rcf_slice/synth.v $(SLICE_SDC) $(FLOW_COMMON) flow/tracks.tcl flow/pins.tcl \
    flow/rcf_slice/settings.tcl flow/rcf_slice/pins.txt flow/rcf_slice/floorplan.tcl
	$(call run_stage,rcf_slice,flow/rcf_slice/floorplan.tcl)

build/rcf_slice/2_scan.odb: build/rcf_slice/1_floorplan.odb flow/scan_swap.tcl
	$(call run_stage,rcf_slice,flow/scan_swap.tcl)

build/rcf_slice/3_grid.odb: build/rcf_slice/2_scan.odb flow/rcf_slice/grid.tcl
	$(call run_stage,rcf_slice,flow/rcf_slice/grid.tcl)

build/rcf_slice/4_global_place.odb: build/rcf_slice/3_grid.odb flow/global_place.tcl
	$(call run_stage,rcf_slice,flow/global_place.tcl)

build/rcf_slice/5_scan_stitch.odb build/rcf_slice/place.def build/rcf_slice/place.v &: build/rcf_slice/4_global_place.odb flow/scan_stitch.tcl
	$(call run_stage,rcf_slice,flow/scan_stitch.tcl)

build/rcf_slice/6_detail_place.odb: build/rcf_slice/5_scan_stitch.odb flow/detail_place.tcl
	$(call run_stage,rcf_slice,flow/detail_place.tcl)

# The placement that continuous integration runs ends with the scan chains
# stitched, and fails on a constraint gap, an illegal macro or a loose supply.
build/rcf_slice/place.pass: build/rcf_slice/5_scan_stitch.odb flow/check_place.tcl
	$(call run_stage,rcf_slice,flow/check_place.tcl)
	touch $@

.PHONY: place-slice detail-place-slice
place-slice: build/rcf_slice/place.pass build/rcf_slice/place.def build/rcf_slice/place.v
detail-place-slice: build/rcf_slice/6_detail_place.odb

# SLICE ABSTRACT
# The top sees the slice as a LEF outline and one timing view a corner,
# written from constraints without the driving cells, which would count
# into every arc of the view.
SLICE_ABSTRACT_FROM ?= 6_detail_place

build/rcf_slice/abstract.sdc: $(SLICE_SDC)
	grep -v '^set_driving_cell' $< > $@

build/rcf_slice/rcf_slice.lef build/rcf_slice/rcf_slice_slow.lib &: build/rcf_slice/$(SLICE_ABSTRACT_FROM).odb \
    build/rcf_slice/abstract.sdc flow/rcf_slice/abstract.tcl
	LEVEL=rcf_slice CORNERS=slow ABSTRACT_FROM=$(SLICE_ABSTRACT_FROM) SDC=build/rcf_slice/abstract.sdc THREADS=$(THREADS) \
	  $(PNR) flow/rcf_slice/abstract.tcl > build/rcf_slice/abstract_slow.log 2>&1 || { tail -20 build/rcf_slice/abstract_slow.log; exit 1; }

build/rcf_slice/rcf_slice_fast.lib: build/rcf_slice/rcf_slice_slow.lib
	LEVEL=rcf_slice CORNERS=fast ABSTRACT_FROM=$(SLICE_ABSTRACT_FROM) SDC=build/rcf_slice/abstract.sdc THREADS=$(THREADS) \
	  $(PNR) flow/rcf_slice/abstract.tcl > build/rcf_slice/abstract_fast.log 2>&1 || { tail -20 build/rcf_slice/abstract_fast.log; exit 1; }

.PHONY: abstract-slice
abstract-slice: build/rcf_slice/rcf_slice.lef build/rcf_slice/rcf_slice_slow.lib build/rcf_slice/rcf_slice_fast.lib

# TOP
TOP_VIEWS := build/rcf_slice/rcf_slice.lef build/rcf_slice/rcf_slice_slow.lib build/rcf_slice/rcf_slice_fast.lib

build/beckum_rcf/1_floorplan.odb: build/beckum_rcf/synth.v $(TOP_SDC) $(TOP_VIEWS) $(FLOW_COMMON) flow/tracks.tcl \
    flow/pins.tcl flow/beckum_rcf/settings.tcl flow/beckum_rcf/pins.txt flow/beckum_rcf/floorplan.tcl
	$(call run_stage,beckum_rcf,flow/beckum_rcf/floorplan.tcl)

build/beckum_rcf/2_scan.odb: build/beckum_rcf/1_floorplan.odb flow/scan_swap.tcl
	$(call run_stage,beckum_rcf,flow/scan_swap.tcl)

build/beckum_rcf/3_grid.odb: build/beckum_rcf/2_scan.odb flow/beckum_rcf/grid.tcl
	$(call run_stage,beckum_rcf,flow/beckum_rcf/grid.tcl)

build/beckum_rcf/4_global_place.odb: build/beckum_rcf/3_grid.odb flow/global_place.tcl
	$(call run_stage,beckum_rcf,flow/global_place.tcl)

build/beckum_rcf/5_scan_stitch.odb build/beckum_rcf/place.def build/beckum_rcf/place.v &: \
    build/beckum_rcf/4_global_place.odb flow/scan_stitch.tcl
	$(call run_stage,beckum_rcf,flow/scan_stitch.tcl)

build/beckum_rcf/6_detail_place.odb: build/beckum_rcf/5_scan_stitch.odb flow/detail_place.tcl
	$(call run_stage,beckum_rcf,flow/detail_place.tcl)

build/beckum_rcf/7_global_route.odb: build/beckum_rcf/6_detail_place.odb flow/global_route.tcl flow/beckum_rcf/route_regions.tcl
	$(call run_stage,beckum_rcf,flow/global_route.tcl)

.PHONY: place-top route-top
place-top: build/beckum_rcf/6_detail_place.odb
route-top: build/beckum_rcf/7_global_route.odb
