# RELEASE 2.1 SOURCES
# Release 2.1 implements both levels anew at 7.5 ns for lower power, with
# the function, pins, outlines and periods of 2.0. Its sources are a copy of
# rtl/ and tb/ with the 1.1 patches, then those of 2.0 and those of 2.1, in
# the order given. The 2.1 patches live in patches/.
SRC_2_1 := build/src_2_1
RELEASE_2_1_PATCHES := patches/release_2_1_clock_gates.patch
SRC_2_1_PATCHES := eco/rtl.patch eco/tb.patch $(RELEASE_2_0_PATCHES) $(RELEASE_2_1_PATCHES)
SRC_2_1_FILES := $(sort $(addprefix $(SRC_2_1)/,$(wildcard rtl/*.sv tb/*.sv tb/cells/*.v)) \
    $(filter $(SRC_2_1)/%,$(call design_files,rcf_slice_2_1) $(call design_files,beckum_rcf_2_1)))

$(SRC_2_1)/sources.stamp: $(SRC_2_1_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/cells/*.v) FORCE
	$(stamp_recipe)

$(SRC_2_1_FILES) &: $(SRC_2_1)/sources.stamp
	rm -rf $(SRC_2_1)/rtl $(SRC_2_1)/tb
	cp -r rtl tb $(SRC_2_1)/
	for patch in $(SRC_2_1_PATCHES); do patch -s -p1 -d $(SRC_2_1) < $$patch || exit 1; done

.PHONY: sources-2.1 synth-2.1
sources-2.1: $(SRC_2_1_FILES)

# SYNTHESIS
# Both levels go through the rules of build/%/synth.v, with the module name
# from their design files. The 2.1 keys are set here and not beside those
# of 2.0, because every level's synthesis stamp holds the hash of that
# file, and a line there would synthesize 1.0 and 2.0 again.
SYNTH_BLACKBOXES_rcf_slice_2_1 :=
SYNTH_BLACKBOXES_beckum_rcf_2_1 := rcf_slice
EQ_CLOCKS_rcf_slice_2_1 := $(EQ_CLOCKS_rcf_slice)
EQ_CLOCKS_beckum_rcf_2_1 := $(EQ_CLOCKS_beckum_rcf)

synth-2.1: build/rcf_slice_2_1/synth.v build/beckum_rcf_2_1/synth.v

# LAYOUT STAGES
# Both 2.1 levels run the 1.0 scripts on the 1.0 floorplans, with their own
# build folder and constraints. Their settings start from those of 2.0, so
# the 2.0 settings of the level count among every stage's inputs. Every
# stage depends on a stamp of its inputs' content and on the level's
# functional constraints and block views, which every session reads. No
# 2.1 rule depends on a 1.0, 1.1 or 2.0 target.
#   $(1) level, $(2) stage, $(3) database or netlist before it, $(4) script,
#   $(5) other inputs, $(6) other outputs, $(7) environment, $(8) threads
define stage_2_1
build/$(1)/$(2).stamp: $(3) $(4) $(5) FORCE
	$$(stamp_recipe)

build/$(1)/$(2).odb $(6) &: build/$(1)/$(2).stamp
	$(7) $$(call run_stage,$(1),$(4),$(2),$(8))
endef

# Scripts and inputs where the levels differ. The top's grid, placement,
# tree and route stages also source its strip obstructions.
SCRIPTS_2_1_rcf_slice := flow/detail_place.tcl flow/clock_tree.tcl flow/route_global.tcl
SCRIPTS_2_1_beckum_rcf := flow/beckum_rcf/detail_place.tcl flow/beckum_rcf/clock_tree.tcl flow/beckum_rcf/route_global.tcl
SOURCED_2_1_rcf_slice :=
SOURCED_2_1_beckum_rcf := flow/beckum_rcf/strips.tcl
ESTIMATES_2_1_rcf_slice :=
ESTIMATES_2_1_beckum_rcf := flow/route_estimates.tcl tools/estimate_rules.tcl
VIEWS_2_1_rcf_slice_2_1 :=
VIEWS_2_1_beckum_rcf_2_1 := build/rcf_slice_2_1/rcf_slice.lef build/rcf_slice_2_1/rcf_slice_slow.lib \
    build/rcf_slice_2_1/rcf_slice_typ.lib build/rcf_slice_2_1/rcf_slice_fast.lib
CORNERS_2_1 := slow typ fast
MODES_2_1 := func shift

#   $(1) level, $(2) 1.0 level
define layout_2_1
SETTINGS_2_1_$(1) := $(FLOW_COMMON) flow/$(2)/settings.tcl flow/$(2)_2_0/settings.tcl flow/$(1)/settings.tcl constraints/$(1)_func.sdc \
    $(VIEWS_2_1_$(1))
BACK_END_2_1_$(1) := $$(SETTINGS_2_1_$(1)) flow/modes.tcl flow/hold_scenes.tcl constraints/$(1)_shift.sdc $(SOURCED_2_1_$(2))

$(call stage_2_1,$(1),1_floorplan,build/$(1)/synth.v,flow/$(2)/floorplan.tcl,$$(SETTINGS_2_1_$(1)) flow/tracks.tcl flow/pins.tcl flow/$(2)/pins.txt)
$(call stage_2_1,$(1),2_scan,build/$(1)/1_floorplan.odb,flow/scan_swap.tcl,$$(SETTINGS_2_1_$(1)))
$(call stage_2_1,$(1),3_grid,build/$(1)/2_scan.odb,flow/$(2)/grid.tcl,$$(SETTINGS_2_1_$(1)) $(SOURCED_2_1_$(2)))
$(call stage_2_1,$(1),4_global_place,build/$(1)/3_grid.odb,flow/global_place.tcl,$$(SETTINGS_2_1_$(1)) flow/spare_cells.tcl)
$(call stage_2_1,$(1),5_scan_stitch,build/$(1)/4_global_place.odb,flow/scan_stitch.tcl,$$(SETTINGS_2_1_$(1)))
$(call stage_2_1,$(1),6_detail_place,build/$(1)/5_scan_stitch.odb,$(word 1,$(SCRIPTS_2_1_$(2))),$$(SETTINGS_2_1_$(1)) $(SOURCED_2_1_$(2)),build/$(1)/place.def build/$(1)/place.v)
$(call stage_2_1,$(1),7_clock_tree,build/$(1)/6_detail_place.odb,$(word 2,$(SCRIPTS_2_1_$(2))),$$(BACK_END_2_1_$(1)) tools/clock_tree_options.tcl flow/tree_edits.tcl,,CORNERS="$(CORNERS_2_1)")
$(call stage_2_1,$(1),8_global_route,build/$(1)/7_clock_tree.odb,$(word 3,$(SCRIPTS_2_1_$(2))),$$(BACK_END_2_1_$(1)) $(ESTIMATES_2_1_$(2)),,CORNERS="$(CORNERS_2_1)")

# The router runs on 8 threads whatever THREADS says.
$(call stage_2_1,$(1),9_detail_route,build/$(1)/8_global_route.odb,flow/route_detail.tcl,$$(BACK_END_2_1_$(1)),,CORNERS="$(CORNERS_2_1)",8)

# Hold is repaired once more on the extracted route, and the outputs come
# from that stage.
$(call stage_2_1,$(1),10_route_repair,build/$(1)/9_detail_route.odb,flow/route_repair.tcl,$$(BACK_END_2_1_$(1)) eco/common.tcl,build/$(1)/final.def build/$(1)/final.v build/$(1)/final_pg.v,CORNERS="$(CORNERS_2_1)",8)

# EXTRACTION AND FINAL TIMING
# As for 1.0: the kit's extraction rules on the DEF, one copy a corner, and
# one mode and corner a session.
build/$(1)/extract.stamp: build/$(1)/final.def flow/extract.tcl $(FLOW_COMMON) flow/$(2)/settings.tcl flow/$(2)_2_0/settings.tcl \
    flow/$(1)/settings.tcl $(VIEWS_2_1_$(1)) FORCE
	$$(stamp_recipe)

build/$(1)/final.spef $(foreach corner,$(CORNERS_2_1),build/$(1)/final_$(corner).spef) &: build/$(1)/extract.stamp
	LEVEL=$(1) THREADS=$$(THREADS) $$(STA) flow/extract.tcl > build/$(1)/extract.log 2>&1 || { tail -20 build/$(1)/extract.log; exit 1; }
endef

#   $(1) level, $(2) 1.0 level, $(3) mode, $(4) corner
define final_timing_2_1
build/$(1)/reports/final_timing_$(3)_$(4).stamp: build/$(1)/final.def build/$(1)/final_$(4).spef flow/final_timing.tcl \
    constraints/$(1)_$(3).sdc $(FLOW_COMMON) flow/$(2)/settings.tcl flow/$(2)_2_0/settings.tcl flow/$(1)/settings.tcl $(VIEWS_2_1_$(1)) \
    FORCE
	$$(stamp_recipe)

build/$(1)/reports/final_timing_$(3)_$(4).rpt: build/$(1)/reports/final_timing_$(3)_$(4).stamp
	LEVEL=$(1) MODE=$(3) CORNER=$(4) THREADS=$$(THREADS) $$(STA) flow/final_timing.tcl \
	  > build/$(1)/final_timing_$(3)_$(4).log 2>&1 || { tail -20 build/$(1)/final_timing_$(3)_$(4).log; exit 1; }
endef

$(eval $(call layout_2_1,rcf_slice_2_1,rcf_slice))
$(eval $(call layout_2_1,beckum_rcf_2_1,beckum_rcf))
$(foreach level,rcf_slice_2_1:rcf_slice beckum_rcf_2_1:beckum_rcf,$(foreach mode,$(MODES_2_1),$(foreach corner,$(CORNERS_2_1),\
  $(eval $(call final_timing_2_1,$(firstword $(subst :, ,$(level))),$(lastword $(subst :, ,$(level))),$(mode),$(corner))))))

final_timing_reports_2_1 = $(foreach mode,$(MODES_2_1),$(foreach corner,$(CORNERS_2_1),build/$(1)/reports/final_timing_$(mode)_$(corner).rpt))

# SLICE VIEWS
# As for 1.0: the abstract and one timing view a corner, each corner in a
# session of its own, from the routed slice on its extracted wires and from
# constraints without the driving cells.
SLICE_2_1 := build/rcf_slice_2_1

$(SLICE_2_1)/abstract.sdc: constraints/rcf_slice_2_1_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(SLICE_2_1)/views.stamp: $(SLICE_2_1)/10_route_repair.odb $(SLICE_2_1)/final.spef $(SLICE_2_1)/abstract.sdc flow/rcf_slice/abstract.tcl \
    $(SETTINGS_2_1_rcf_slice_2_1) FORCE
	$(stamp_recipe)

$(VIEWS_2_1_beckum_rcf_2_1) &: $(SLICE_2_1)/views.stamp
	for corner in $(CORNERS_2_1); do \
	  LEVEL=rcf_slice_2_1 CORNERS=$$corner ABSTRACT_FROM=10_route_repair SDC=$(SLICE_2_1)/abstract.sdc THREADS=$(THREADS) \
	    $(PNR) flow/rcf_slice/abstract.tcl > $(SLICE_2_1)/abstract_$$corner.log 2>&1 || { tail -20 $(SLICE_2_1)/abstract_$$corner.log; exit 1; }; \
	done

# GDS
# The same merge as 1.0's. The top takes the 2.1 slice's own GDS and
# abstract.
TOP_2_1 := build/beckum_rcf_2_1

$(SLICE_2_1)/gds.stamp: $(SLICE_2_1)/final.def flow/merge_gds.py FORCE
	$(stamp_recipe)

$(SLICE_2_1)/final.gds: $(SLICE_2_1)/gds.stamp
	python3 flow/merge_gds.py $(SLICE_2_1)/final.def $(GDS_MAP) $@ --lef $(SLICE_GDS_LEFS) --gds $(SLICE_GDS_CELLS) \
	  > $(SLICE_2_1)/gds.log 2>&1 || { tail -20 $(SLICE_2_1)/gds.log; exit 1; }
	cat $(SLICE_2_1)/gds.log

$(TOP_2_1)/gds.stamp: $(TOP_2_1)/final.def $(SLICE_2_1)/final.gds $(SLICE_2_1)/rcf_slice.lef flow/merge_gds.py FORCE
	$(stamp_recipe)

$(TOP_2_1)/final.gds: $(TOP_2_1)/gds.stamp
	python3 flow/merge_gds.py $(TOP_2_1)/final.def $(GDS_MAP) $@ --lef $(SLICE_GDS_LEFS) $(abspath $(SLICE_2_1)/rcf_slice.lef) \
	  --gds $(SLICE_GDS_CELLS) $(abspath $(SLICE_2_1)/final.gds) > $(TOP_2_1)/gds.log 2>&1 || { tail -20 $(TOP_2_1)/gds.log; exit 1; }
	cat $(TOP_2_1)/gds.log

# LEVELS
.PHONY: slice-2.1 top-2.1 release-2.1
slice-2.1: $(SLICE_2_1)/final.gds $(SLICE_2_1)/final.spef $(call final_timing_reports_2_1,rcf_slice_2_1) $(VIEWS_2_1_beckum_rcf_2_1)
top-2.1: $(TOP_2_1)/final.gds $(TOP_2_1)/final.spef $(call final_timing_reports_2_1,beckum_rcf_2_1)
release-2.1: slice-2.1 top-2.1

# PLACEMENT CHECKS
# The same checks as place-slice and check-floorplan-top: legal places,
# constraints, supplies, and the floorplan and scan targets against the 1.0
# limits of each level, which release 2.1 keeps.
$(SLICE_2_1)/place.pass: $(SLICE_2_1)/6_detail_place.odb flow/check_place.tcl $(SETTINGS_2_1_rcf_slice_2_1)
	$(call run_stage,rcf_slice_2_1,flow/check_place.tcl,check_place)
	touch $@

define floorplan_check_2_1
build/$(1)/floorplan.pass: build/$(1)/6_detail_place.odb scripts/check_floorplan.tcl signoff/$(2).limits.toml \
    $$(SETTINGS_2_1_$(1))
	LEVEL=$(1) STAGE=6_detail_place $$(PNR) scripts/check_floorplan.tcl > build/$(1)/check_floorplan.log 2>&1 \
	  || { tail -20 build/$(1)/check_floorplan.log; exit 1; }
	grep -h "utilization\|density\|scan chains" build/$(1)/check_floorplan.log
	touch $$@
endef
$(eval $(call floorplan_check_2_1,rcf_slice_2_1,rcf_slice))
$(eval $(call floorplan_check_2_1,beckum_rcf_2_1,beckum_rcf))

.PHONY: place-slice-2.1 check-floorplan-top-2.1
place-slice-2.1: $(SLICE_2_1)/place.pass $(SLICE_2_1)/floorplan.pass
check-floorplan-top-2.1: $(TOP_2_1)/floorplan.pass

# EQUIVALENCE
.PHONY: equiv-2.1 equiv-placed-2.1
equiv-2.1: build/eq/rcf_slice_2_1-synth/pass build/eq/beckum_rcf_2_1-synth/pass
equiv-placed-2.1: build/eq/rcf_slice_2_1-placed/pass

build/eq/rcf_slice_2_1-placed/pass: $(SLICE_2_1)/place.v $(SLICE_2_1)/synth.v
	$(call equivalence_recipe,rcf_slice_2_1,$(SLICE_2_1)/place.v)

# SIGN-OFF
# The early runs judge constraints only: the slice on its placed layout,
# the top on its synthesized netlist. The testbench runs on the patched
# copy of the sources. SIGNOFF_2_1 is the folder of the configurations.
SIGNOFF_2_1 ?= signoff

.PHONY: early-2.1 early-rcf_slice_2_1 early-beckum_rcf_2_1 bench-2.1
early-2.1: early-rcf_slice_2_1 early-beckum_rcf_2_1

early-rcf_slice_2_1: $(SLICE_2_1)/place.def
	signoff run $(SIGNOFF_2_1)/rcf_slice_2_1.toml --early $(SLICE_2_1)/place.def --out $(RUNS)/rcf_slice-2.1-early

early-beckum_rcf_2_1: $(TOP_2_1)/synth.v
	signoff run $(SIGNOFF_2_1)/beckum_rcf_2_1.toml --early $(TOP_2_1)/synth.v --out $(RUNS)/beckum_rcf-2.1-early

bench-2.1: sources-2.1
	signoff run $(SIGNOFF_2_1)/beckum_rcf_2_1.toml --only lock,design,bench,mutants,coverage --out $(RUNS)/beckum_rcf-2.1-bench

# PICTURES
# Placed and globally routed pictures stay in the build folder. The routed
# ones are committed for the documents, so they are drawn small.
#   $(1) DEF, $(2) block abstracts, $(3) width, $(4) log
define picture_2_1
QT_QPA_PLATFORM=offscreen DEF=$(1) BLOCK_LEFS="$(2)" WIDTH=$(3) IMAGE=$@ openroad -no_init -exit flow/picture.tcl > $(4) 2>&1 \
  || { tail -20 $(4); exit 1; }
endef

$(SLICE_2_1)/place.png: $(SLICE_2_1)/place.def flow/picture.tcl
	$(call picture_2_1,$<,,1600,$(SLICE_2_1)/place_picture.log)

$(TOP_2_1)/place.png: $(TOP_2_1)/place.def $(SLICE_2_1)/rcf_slice.lef flow/picture.tcl
	$(call picture_2_1,$<,$(SLICE_2_1)/rcf_slice.lef,1600,$(TOP_2_1)/place_picture.log)

# The viewer reads no database of the router, so the globally routed
# placement, with its repair, hold cells and diodes, is drawn from a DEF.
build/%_2_1/global_route.def: build/%_2_1/8_global_route.odb flow/stage_def.tcl
	DATABASE=$< DEF=$@ $(PNR) flow/stage_def.tcl > build/$*_2_1/global_route_def.log 2>&1 || { tail -20 build/$*_2_1/global_route_def.log; exit 1; }

$(SLICE_2_1)/global_route.png: $(SLICE_2_1)/global_route.def flow/picture.tcl
	$(call picture_2_1,$<,,1600,$(SLICE_2_1)/global_route_picture.log)

$(TOP_2_1)/global_route.png: $(TOP_2_1)/global_route.def $(SLICE_2_1)/rcf_slice.lef flow/picture.tcl
	$(call picture_2_1,$<,$(SLICE_2_1)/rcf_slice.lef,1600,$(TOP_2_1)/global_route_picture.log)

doc/images/rcf_slice_2_1.png: $(SLICE_2_1)/final.def flow/picture.tcl
	mkdir -p $(@D)
	$(call picture_2_1,$<,,800,$(SLICE_2_1)/final_picture.log)

doc/images/beckum_rcf_2_1.png: $(TOP_2_1)/final.def $(SLICE_2_1)/rcf_slice.lef flow/picture.tcl
	mkdir -p $(@D)
	$(call picture_2_1,$<,$(SLICE_2_1)/rcf_slice.lef,800,$(TOP_2_1)/final_picture.log)

.PHONY: pictures-2.1
pictures-2.1: $(foreach level,$(SLICE_2_1) $(TOP_2_1),$(level)/place.png $(level)/global_route.png) doc/images/rcf_slice_2_1.png \
    doc/images/beckum_rcf_2_1.png
