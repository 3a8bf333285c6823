# LAYOUT STAGES
# Each stage reads the database of the one before it and writes its own,
# so a stage can be rerun alone. Logs sit beside the databases.
FLOW_COMMON := flow/settings.tcl flow/open.tcl
SLICE_SDC := constraints/rcf_slice_func.sdc

define run_stage
LEVEL=$(1) THREADS=$(THREADS) $(PNR) $(2) > build/$(1)/$(3).log 2>&1 || { tail -20 build/$(1)/$(3).log; exit 1; }
endef

# SLICE
build/rcf_slice/1_floorplan.odb: build/rcf_slice/synth.v $(SLICE_SDC) $(FLOW_COMMON) flow/tracks.tcl flow/pins.tcl \
    flow/rcf_slice/settings.tcl flow/rcf_slice/pins.txt flow/rcf_slice/floorplan.tcl
	$(call run_stage,rcf_slice,flow/rcf_slice/floorplan.tcl,1_floorplan)

build/rcf_slice/2_scan.odb: build/rcf_slice/1_floorplan.odb flow/scan_swap.tcl
	$(call run_stage,rcf_slice,flow/scan_swap.tcl,2_scan)

build/rcf_slice/3_grid.odb: build/rcf_slice/2_scan.odb flow/rcf_slice/grid.tcl
	$(call run_stage,rcf_slice,flow/rcf_slice/grid.tcl,3_grid)

build/rcf_slice/4_global_place.odb: build/rcf_slice/3_grid.odb flow/global_place.tcl
	$(call run_stage,rcf_slice,flow/global_place.tcl,4_global_place)

build/rcf_slice/5_scan_stitch.odb: build/rcf_slice/4_global_place.odb flow/scan_stitch.tcl
	$(call run_stage,rcf_slice,flow/scan_stitch.tcl,5_scan_stitch)

build/rcf_slice/6_detail_place.odb build/rcf_slice/place.def build/rcf_slice/place.v &: \
    build/rcf_slice/5_scan_stitch.odb flow/detail_place.tcl
	$(call run_stage,rcf_slice,flow/detail_place.tcl,6_detail_place)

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
