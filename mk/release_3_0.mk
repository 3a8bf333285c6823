# RELEASE 3.0 LAYOUT (BECKUM-RCF 1K)
# Both 1K levels are implemented anew at 8.474 ns on outlines of their own,
# with the stage scripts of the earlier releases. Their settings start from
# those of 2.1, the last release built from RTL, so the settings of 1.0, 2.0
# and 2.1 count among every stage's inputs. Every stage depends on a stamp
# of its inputs' content. No 1K rule depends on a target of an earlier
# release.
#   $(1) level, $(2) stage, $(3) database or netlist before it, $(4) script,
#   $(5) other inputs, $(6) other outputs, $(7) environment, $(8) threads
define stage_1k
build/$(1)/$(2).stamp: $(3) $(4) $(5) FORCE
	$$(stamp_recipe)

build/$(1)/$(2).odb $(6) &: build/$(1)/$(2).stamp
	$(7) $$(call run_stage,$(1),$(4),$(2),$(8))
endef

SLICE_1K := build/rcf_slice_1k
TOP_1K := build/beckum_rcf_1k
CORNERS_1K := slow typ fast
MODES_1K := func shift

# Scripts and inputs where the levels differ. A 1K level takes its own
# floorplan script and pin table where it has them.
FLOORPLAN_1K_rcf_slice_1k := $(firstword $(wildcard flow/rcf_slice_1k/floorplan.tcl) flow/rcf_slice/floorplan.tcl)
FLOORPLAN_1K_beckum_rcf_1k := $(firstword $(wildcard flow/beckum_rcf_1k/floorplan.tcl) flow/beckum_rcf/floorplan.tcl)
PINS_1K_rcf_slice_1k := $(firstword $(wildcard flow/rcf_slice_1k/pins.txt) flow/rcf_slice/pins.txt)
PINS_1K_beckum_rcf_1k := $(firstword $(wildcard flow/beckum_rcf_1k/pins.txt) flow/beckum_rcf/pins.txt)
SCRIPTS_1K_rcf_slice := flow/detail_place.tcl flow/clock_tree.tcl flow/route_global.tcl flow/rcf_slice/grid.tcl
SCRIPTS_1K_beckum_rcf := flow/beckum_rcf/detail_place.tcl flow/beckum_rcf/clock_tree.tcl flow/beckum_rcf/route_global.tcl \
    flow/beckum_rcf/grid.tcl
SOURCED_1K_rcf_slice :=
SOURCED_1K_beckum_rcf := flow/beckum_rcf/strips.tcl
ESTIMATES_1K_rcf_slice :=
ESTIMATES_1K_beckum_rcf := flow/route_estimates.tcl tools/estimate_rules.tcl
VIEWS_1K_rcf_slice_1k :=
VIEWS_1K_beckum_rcf_1k := $(SLICE_1K)/rcf_slice.lef $(SLICE_1K)/rcf_slice_slow.lib $(SLICE_1K)/rcf_slice_typ.lib \
    $(SLICE_1K)/rcf_slice_fast.lib

#   $(1) level, $(2) 1.0 level
define layout_1k
SETTINGS_1K_$(1) := $(FLOW_COMMON) flow/$(2)/settings.tcl flow/$(2)_2_0/settings.tcl flow/$(2)_2_1/settings.tcl flow/$(1)/settings.tcl \
    constraints/$(1)_func.sdc $(VIEWS_1K_$(1))
BACK_END_1K_$(1) := $$(SETTINGS_1K_$(1)) flow/modes.tcl flow/hold_scenes.tcl constraints/$(1)_shift.sdc $(SOURCED_1K_$(2))

$(call stage_1k,$(1),1_floorplan,build/$(1)/synth.v,$(FLOORPLAN_1K_$(1)),$$(SETTINGS_1K_$(1)) flow/tracks.tcl flow/pins.tcl $(PINS_1K_$(1)))
$(call stage_1k,$(1),2_scan,build/$(1)/1_floorplan.odb,flow/scan_swap.tcl,$$(SETTINGS_1K_$(1)))
$(call stage_1k,$(1),3_grid,build/$(1)/2_scan.odb,$(word 4,$(SCRIPTS_1K_$(2))),$$(SETTINGS_1K_$(1)) $(SOURCED_1K_$(2)))
$(call stage_1k,$(1),4_global_place,build/$(1)/3_grid.odb,flow/global_place.tcl,$$(SETTINGS_1K_$(1)) flow/spare_cells.tcl)
$(call stage_1k,$(1),5_scan_stitch,build/$(1)/4_global_place.odb,flow/scan_stitch.tcl,$$(SETTINGS_1K_$(1)))
$(call stage_1k,$(1),6_detail_place,build/$(1)/5_scan_stitch.odb,$(word 1,$(SCRIPTS_1K_$(2))),$$(SETTINGS_1K_$(1)) $(SOURCED_1K_$(2)),build/$(1)/place.def build/$(1)/place.v)
$(call stage_1k,$(1),7_clock_tree,build/$(1)/6_detail_place.odb,$(word 2,$(SCRIPTS_1K_$(2))),$$(BACK_END_1K_$(1)) tools/clock_tree_options.tcl flow/tree_edits.tcl,,CORNERS="$(CORNERS_1K)")
$(call stage_1k,$(1),8_global_route,build/$(1)/7_clock_tree.odb,$(word 3,$(SCRIPTS_1K_$(2))),$$(BACK_END_1K_$(1)) $(ESTIMATES_1K_$(2)),,CORNERS="$(CORNERS_1K)")

# The router runs on 8 threads whatever THREADS says.
$(call stage_1k,$(1),9_detail_route,build/$(1)/8_global_route.odb,flow/route_detail.tcl,$$(BACK_END_1K_$(1)),,CORNERS="$(CORNERS_1K)",8)

# Hold is repaired once more on the extracted route, and the outputs come
# from that stage.
$(call stage_1k,$(1),10_route_repair,build/$(1)/9_detail_route.odb,flow/route_repair.tcl,$$(BACK_END_1K_$(1)) eco/common.tcl,build/$(1)/final.def build/$(1)/final.v build/$(1)/final_pg.v,CORNERS="$(CORNERS_1K)",8)

# EXTRACTION AND FINAL TIMING
# As for 1.0: the kit's extraction rules on the DEF, one copy a corner, and
# one mode and corner a session.
build/$(1)/extract.stamp: build/$(1)/final.def flow/extract.tcl $$(SETTINGS_1K_$(1)) FORCE
	$$(stamp_recipe)

build/$(1)/final.spef $(foreach corner,$(CORNERS_1K),build/$(1)/final_$(corner).spef) &: build/$(1)/extract.stamp
	LEVEL=$(1) THREADS=$$(THREADS) $$(STA) flow/extract.tcl > build/$(1)/extract.log 2>&1 || { tail -20 build/$(1)/extract.log; exit 1; }
endef

#   $(1) level, $(2) mode, $(3) corner
define final_timing_1k
build/$(1)/reports/final_timing_$(2)_$(3).stamp: build/$(1)/final.def build/$(1)/final_$(3).spef flow/final_timing.tcl \
    constraints/$(1)_$(2).sdc $$(SETTINGS_1K_$(1)) FORCE
	$$(stamp_recipe)

build/$(1)/reports/final_timing_$(2)_$(3).rpt: build/$(1)/reports/final_timing_$(2)_$(3).stamp
	LEVEL=$(1) MODE=$(2) CORNER=$(3) THREADS=$$(THREADS) $$(STA) flow/final_timing.tcl \
	  > build/$(1)/final_timing_$(2)_$(3).log 2>&1 || { tail -20 build/$(1)/final_timing_$(2)_$(3).log; exit 1; }
endef

$(eval $(call layout_1k,rcf_slice_1k,rcf_slice))
$(eval $(call layout_1k,beckum_rcf_1k,beckum_rcf))
$(foreach level,rcf_slice_1k beckum_rcf_1k,$(foreach mode,$(MODES_1K),$(foreach corner,$(CORNERS_1K),\
  $(eval $(call final_timing_1k,$(level),$(mode),$(corner))))))

final_timing_reports_1k = $(foreach mode,$(MODES_1K),$(foreach corner,$(CORNERS_1K),build/$(1)/reports/final_timing_$(mode)_$(corner).rpt))

# SLICE VIEWS
# The abstract and one timing view a corner, each corner in a session of
# its own, from the routed slice on its extracted wires and from its
# functional constraints without the driving cells. The views leave
# scan_en free, so that the top's timing has an arc into each slice's
# scan_en pin.
SLICE_1K_VIEWS_FROM := 10_route_repair

$(SLICE_1K)/abstract.sdc: constraints/rcf_slice_1k_func.sdc
	mkdir -p $(@D)
	test "$$(grep -c '^set_case_analysis 0 \[get_ports scan_en\]$$' $<)" -eq 1
	grep -v -e '^set_driving_cell' -e '^set_case_analysis 0 \[get_ports scan_en\]$$' $< > $@

$(SLICE_1K)/views.stamp: $(SLICE_1K)/$(SLICE_1K_VIEWS_FROM).odb $(SLICE_1K)/final.spef $(SLICE_1K)/abstract.sdc \
    flow/rcf_slice/abstract_routed.tcl $(SETTINGS_1K_rcf_slice_1k) FORCE
	$(stamp_recipe)

$(VIEWS_1K_beckum_rcf_1k) &: $(SLICE_1K)/views.stamp
	for corner in $(CORNERS_1K); do \
	  LEVEL=rcf_slice_1k CORNERS=$$corner ABSTRACT_FROM=$(SLICE_1K_VIEWS_FROM) SDC=$(SLICE_1K)/abstract.sdc THREADS=$(THREADS) \
	    $(PNR) flow/rcf_slice/abstract_routed.tcl > $(SLICE_1K)/abstract_$$corner.log 2>&1 || { tail -20 $(SLICE_1K)/abstract_$$corner.log; exit 1; }; \
	done

# GDS
# The same merge as 1.0's, with the 1024x32 SRAM's views. The top takes the
# 1K slice's own GDS and abstract.
GDS_LEFS_1K = $(GDS_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(GDS_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(GDS_KIT)/sg13g2_sram/lef/$(SRAM_1K).lef
GDS_CELLS_1K = $(GDS_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(GDS_KIT)/sg13g2_sram/gds/$(SRAM_1K).gds

$(SLICE_1K)/gds.stamp: $(SLICE_1K)/final.def flow/merge_gds.py FORCE
	$(stamp_recipe)

$(SLICE_1K)/final.gds: $(SLICE_1K)/gds.stamp
	python3 flow/merge_gds.py $(SLICE_1K)/final.def $(GDS_MAP) $@ --lef $(GDS_LEFS_1K) --gds $(GDS_CELLS_1K) \
	  > $(SLICE_1K)/gds.log 2>&1 || { tail -20 $(SLICE_1K)/gds.log; exit 1; }
	cat $(SLICE_1K)/gds.log

$(TOP_1K)/gds.stamp: $(TOP_1K)/final.def $(SLICE_1K)/final.gds $(SLICE_1K)/rcf_slice.lef flow/merge_gds.py FORCE
	$(stamp_recipe)

$(TOP_1K)/final.gds: $(TOP_1K)/gds.stamp
	python3 flow/merge_gds.py $(TOP_1K)/final.def $(GDS_MAP) $@ --lef $(GDS_LEFS_1K) $(abspath $(SLICE_1K)/rcf_slice.lef) \
	  --gds $(GDS_CELLS_1K) $(abspath $(SLICE_1K)/final.gds) > $(TOP_1K)/gds.log 2>&1 || { tail -20 $(TOP_1K)/gds.log; exit 1; }
	cat $(TOP_1K)/gds.log

# LEVELS
.PHONY: slice-1k top-1k release-1k
slice-1k: $(SLICE_1K)/final.gds $(SLICE_1K)/final.spef $(call final_timing_reports_1k,rcf_slice_1k) $(VIEWS_1K_beckum_rcf_1k)
top-1k: $(TOP_1K)/final.gds $(TOP_1K)/final.spef $(call final_timing_reports_1k,beckum_rcf_1k)
release-1k: slice-1k top-1k

# PLACEMENT CHECKS
# Legal places, constraints, supplies, and the floorplan and scan targets
# against the 1K limits of each level, whose die area goal bounds the new
# outline.
$(SLICE_1K)/place.pass: $(SLICE_1K)/6_detail_place.odb flow/check_place.tcl $(SETTINGS_1K_rcf_slice_1k)
	$(call run_stage,rcf_slice_1k,flow/check_place.tcl,check_place)
	touch $@

define floorplan_check_1k
build/$(1)/floorplan.pass: build/$(1)/6_detail_place.odb scripts/check_floorplan.tcl signoff/$(1).limits.toml $$(SETTINGS_1K_$(1))
	LEVEL=$(1) STAGE=6_detail_place LEVEL_LIMITS=signoff/$(1).limits.toml $$(PNR) scripts/check_floorplan.tcl > build/$(1)/check_floorplan.log 2>&1 \
	  || { tail -20 build/$(1)/check_floorplan.log; exit 1; }
	grep -h "utilization\|density\|die area\|scan chains" build/$(1)/check_floorplan.log
	touch $$@
endef
$(eval $(call floorplan_check_1k,rcf_slice_1k))
$(eval $(call floorplan_check_1k,beckum_rcf_1k))

.PHONY: place-slice-1k check-floorplan-top-1k equiv-placed-1k
place-slice-1k: $(SLICE_1K)/place.pass $(SLICE_1K)/floorplan.pass
check-floorplan-top-1k: $(TOP_1K)/floorplan.pass
equiv-placed-1k: build/eq/rcf_slice_1k-placed/pass

build/eq/rcf_slice_1k-placed/pass: $(SLICE_1K)/place.v $(SLICE_1K)/synth.v
	$(call equivalence_recipe,rcf_slice_1k,$(SLICE_1K)/place.v)

# SIGN-OFF
# The early runs judge constraints only: the slice on its placed layout,
# the top on its synthesized netlist. The function part runs on the
# sources alone.
.PHONY: early-1k bench-1k
early-1k: $(SLICE_1K)/place.def $(TOP_1K)/synth.v
	signoff run signoff/rcf_slice_1k.toml --early $(SLICE_1K)/place.def --out $(RUNS)/rcf_slice_1k-early
	signoff run signoff/beckum_rcf_1k.toml --early $(TOP_1K)/synth.v --out $(RUNS)/beckum_rcf_1k-early

bench-1k: sources-1k
	signoff run signoff/rcf_slice_1k.toml --only lock,design,bench,mutants,coverage --out $(RUNS)/rcf_slice_1k-bench
	signoff run signoff/beckum_rcf_1k.toml --only lock,design,bench,mutants,coverage --out $(RUNS)/beckum_rcf_1k-bench

# PICTURES
# Placed and globally routed pictures stay in the build folder. The routed
# ones are committed for the documents, so they are drawn small.
#   $(1) DEF, $(2) block abstracts, $(3) width, $(4) log
define picture_1k
QT_QPA_PLATFORM=offscreen DEF=$(1) SRAM_LEF=$(GDS_KIT)/sg13g2_sram/lef/$(SRAM_1K).lef BLOCK_LEFS="$(2)" WIDTH=$(3) IMAGE=$@ \
  openroad -no_init -exit flow/picture.tcl > $(4) 2>&1 \
  || { tail -20 $(4); exit 1; }
endef

$(SLICE_1K)/place.png: $(SLICE_1K)/place.def flow/picture.tcl
	$(call picture_1k,$<,,1600,$(SLICE_1K)/place_picture.log)

$(TOP_1K)/place.png: $(TOP_1K)/place.def $(SLICE_1K)/rcf_slice.lef flow/picture.tcl
	$(call picture_1k,$<,$(SLICE_1K)/rcf_slice.lef,1600,$(TOP_1K)/place_picture.log)

build/%_1k/global_route.def: build/%_1k/8_global_route.odb flow/stage_def.tcl
	DATABASE=$< DEF=$@ $(PNR) flow/stage_def.tcl > build/$*_1k/global_route_def.log 2>&1 || { tail -20 build/$*_1k/global_route_def.log; exit 1; }

$(SLICE_1K)/global_route.png: $(SLICE_1K)/global_route.def flow/picture.tcl
	$(call picture_1k,$<,,1600,$(SLICE_1K)/global_route_picture.log)

$(TOP_1K)/global_route.png: $(TOP_1K)/global_route.def $(SLICE_1K)/rcf_slice.lef flow/picture.tcl
	$(call picture_1k,$<,$(SLICE_1K)/rcf_slice.lef,1600,$(TOP_1K)/global_route_picture.log)

doc/images/rcf_slice_1k.png: $(SLICE_1K)/final.def flow/picture.tcl
	mkdir -p $(@D)
	$(call picture_1k,$<,,800,$(SLICE_1K)/final_picture.log)

doc/images/beckum_rcf_1k.png: $(TOP_1K)/final.def $(SLICE_1K)/rcf_slice.lef flow/picture.tcl
	mkdir -p $(@D)
	$(call picture_1k,$<,$(SLICE_1K)/rcf_slice.lef,800,$(TOP_1K)/final_picture.log)

.PHONY: pictures-1k
pictures-1k: $(foreach level,$(SLICE_1K) $(TOP_1K),$(level)/place.png $(level)/global_route.png) doc/images/rcf_slice_1k.png \
    doc/images/beckum_rcf_1k.png

# SRAM PATHS
# The read data setup of every DOUT pin and the worst hold into each SRAM
# input of the 1K slice, at each mode and corner, on the placed slice with
# its tree and on the routed one.
SRAM_PATH_STAGES_1K := 7_clock_tree final
sram_path_reports_1k = $(foreach stage,$(SRAM_PATH_STAGES_1K),$(foreach mode,$(MODES_1K),$(foreach corner,$(CORNERS_1K),\
  $(SLICE_1K)/reports/sram_paths_$(stage)_$(mode)_$(corner).rpt)))

$(SLICE_1K)/reports/sram_paths_7_clock_tree_%.rpt: $(SLICE_1K)/7_clock_tree.odb flow/rcf_slice_1k/sram_paths.tcl
	LEVEL=rcf_slice_1k STAGE=7_clock_tree MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(PNR) flow/rcf_slice_1k/sram_paths.tcl > $(SLICE_1K)/sram_paths_7_clock_tree_$*.log 2>&1 \
	  || { tail -20 $(SLICE_1K)/sram_paths_7_clock_tree_$*.log; exit 1; }

$(SLICE_1K)/reports/sram_paths_final_%.rpt: $(SLICE_1K)/final.def $(SLICE_1K)/final.spef flow/rcf_slice_1k/sram_paths.tcl
	LEVEL=rcf_slice_1k STAGE=final MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(STA) flow/rcf_slice_1k/sram_paths.tcl > $(SLICE_1K)/sram_paths_final_$*.log 2>&1 \
	  || { tail -20 $(SLICE_1K)/sram_paths_final_$*.log; exit 1; }

.PHONY: sram-paths-1k
sram-paths-1k: $(sram_path_reports_1k)
	grep "^read data pins\|^SRAM inputs" $^

# SCAN SHIFT
# The project's scan shift check of the routed 1K slice, with the 1024x32's
# model. Its rule is that of the 1K checks, which reads the layout of
# CHECK_STAGE.
.PHONY: scan-shift-1k
scan-shift-1k: $(CHECKS)/scan_shift/rcf_slice_1k/pass
	cat $(CHECKS)/scan_shift/rcf_slice_1k/report.txt

# FLAT TIMING
# Flat timing, skew and insertion delay of the 1K top, whose rules are
# those of the 1K checks.
.PHONY: flat-timing-1k
flat-timing-1k: $(call top_folder,beckum_rcf_1k,flat_timing)/pass $(call top_folder,beckum_rcf_1k,clock_tree)/pass
