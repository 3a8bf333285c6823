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
