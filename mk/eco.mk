# RELEASE 1.1 SOURCES
# Release 1.1 is a functional ECO on the 1.0 top. Its RTL and testbench
# changes are patches in eco/, applied here to a copy of rtl/ and tb/, so
# that the 1.0 sources stay as they are.
ECO := build/beckum_rcf_1_1
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)
ECO_SOURCES := $(ECO_SRC)/rtl/beckum_rcf.sv $(ECO_SRC)/rtl/rcf_passfail_out.sv $(ECO_SRC)/rtl/rcf_top_regs.sv \
    $(ECO_SRC)/tb/beckum_rcf_tb.sv $(ECO_SRC)/tb/rcf_model_pkg.sv

$(ECO)/src.stamp: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv) FORCE
	$(stamp_recipe)

$(ECO_SOURCES) &: $(ECO)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)

# RELEASE 1.0 INPUTS
# The ECO starts from the 1.0 top and slice as they are. Their stages are
# date-based, so they are never prerequisites here, which could rebuild
# them. Their content is hashed into a stamp instead, and a missing file
# stops the build.
ECO_START = build/beckum_rcf/synth.v build/beckum_rcf/9_detail_route.odb build/beckum_rcf/final.def $(TOP_VIEWS) \
    build/rcf_slice/final.gds

$(ECO)/release_1_0.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_START) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
# The 1.1 top is synthesized under the 1.0 top's constraints.
$(ECO)/synth.stamp: $(call design_files,beckum_rcf_1_1) $(DESIGNS)/beckum_rcf_1_1.json constraints/beckum_rcf_func.sdc \
    tools/synth.tcl tools/tools.mk tools/eco.mk FORCE
	$(stamp_recipe)

# CHANGED REGISTERS
# The list comes from the register-by-register comparison of the 1.0 and
# 1.1 netlists (tools/eco.mk).
ECO_POINTS := build/eq/beckum_rcf_1_1-changes/points.txt

.PHONY: eco-changes
eco-changes: $(ECO_POINTS)

# LAYOUT STAGES
# Each stage reads the database of the one before it and writes its own,
# with a list of the nets it touched and the cells it added or removed.
# Stages depend on stamps of their inputs' content, as the slice's do.
ECO_COMMON := flow/settings.tcl flow/open.tcl flow/beckum_rcf/settings.tcl flow/beckum_rcf_1_1/settings.tcl eco/common.tcl \
    $(ECO)/release_1_0.stamp
ECO_MODES := flow/modes.tcl constraints/beckum_rcf_func.sdc constraints/beckum_rcf_shift.sdc
ECO_CORNERS := slow typ fast

$(ECO)/1_eco.stamp: $(ECO)/synth.v $(ECO_POINTS) eco/cone.tcl $(ECO_COMMON) FORCE
	$(stamp_recipe)

$(ECO)/1_eco.odb: $(ECO)/1_eco.stamp
	CHANGES=$(ECO_POINTS) $(call run_stage,beckum_rcf_1_1,eco/cone.tcl,1_eco)

$(ECO)/2_place.stamp: $(ECO)/1_eco.odb eco/place.tcl $(ECO_COMMON) FORCE
	$(stamp_recipe)

$(ECO)/2_place.odb: $(ECO)/2_place.stamp
	$(call run_stage,beckum_rcf_1_1,eco/place.tcl,2_place)

$(ECO)/3_scan.stamp: $(ECO)/2_place.odb eco/scan.tcl $(ECO_COMMON) FORCE
	$(stamp_recipe)

$(ECO)/3_scan.odb: $(ECO)/3_scan.stamp
	$(call run_stage,beckum_rcf_1_1,eco/scan.tcl,3_scan)

$(ECO)/4_repair.stamp: $(ECO)/3_scan.odb eco/repair.tcl flow/beckum_rcf/strips.tcl $(ECO_COMMON) $(ECO_MODES) FORCE
	$(stamp_recipe)

$(ECO)/4_repair.odb: $(ECO)/4_repair.stamp
	CORNERS="$(ECO_CORNERS)" $(call run_stage,beckum_rcf_1_1,eco/repair.tcl,4_repair)

# The router runs on 8 threads whatever THREADS says, as for 1.0. The last
# stage repairs the new nets again on the routed layout's own parasitics,
# routes what it changed and writes the outputs.
$(ECO)/5_route.stamp: $(ECO)/4_repair.odb eco/route.tcl $(ECO_COMMON) $(ECO_MODES) FORCE
	$(stamp_recipe)

$(ECO)/5_route.odb: $(ECO)/5_route.stamp
	CORNERS="$(ECO_CORNERS)" $(call run_stage,beckum_rcf_1_1,eco/route.tcl,5_route,8)

$(ECO)/6_timing.stamp: $(ECO)/5_route.odb eco/timing.tcl flow/beckum_rcf/strips.tcl $(ECO_COMMON) $(ECO_MODES) FORCE
	$(stamp_recipe)

$(ECO)/6_timing.odb $(ECO)/final.def $(ECO)/final.v $(ECO)/final_pg.v &: $(ECO)/6_timing.stamp
	CORNERS="$(ECO_CORNERS)" $(call run_stage,beckum_rcf_1_1,eco/timing.tcl,6_timing,8)
	head -5 $(ECO)/reports/eco_figures.rpt

# GDS
# The same merge as the 1.0 top's, with the 1.0 slice's GDS.
$(ECO)/final.gds: $(ECO)/final.def $(ECO)/release_1_0.stamp flow/merge_gds.py
	python3 flow/merge_gds.py $< $(GDS_MAP) $@ --lef $(TOP_GDS_LEFS) --gds $(TOP_GDS_CELLS) > $(ECO)/gds.log 2>&1 \
	  || { tail -20 $(ECO)/gds.log; exit 1; }
	cat $(ECO)/gds.log

# EXTRACTION AND FINAL TIMING
# As for 1.0, by the same scripts. The rules of mk/layout.mk would make the
# slice's views prerequisites and rebuild them by date, so the 1.1 rules
# take them through the stamp of the 1.0 inputs instead. The scripts read
# the 1.0 top's constraints, because the level's settings name it back to
# beckum_rcf.
ECO_FINAL_COMMON := flow/settings.tcl flow/beckum_rcf/settings.tcl flow/beckum_rcf_1_1/settings.tcl $(ECO)/release_1_0.stamp

$(ECO)/final.spef $(ECO)/final_slow.spef $(ECO)/final_typ.spef $(ECO)/final_fast.spef &: $(ECO)/final.def flow/extract.tcl \
    $(ECO_FINAL_COMMON)
	LEVEL=beckum_rcf_1_1 THREADS=$(THREADS) $(STA) flow/extract.tcl > $(ECO)/extract.log 2>&1 || { tail -20 $(ECO)/extract.log; exit 1; }

define eco_final_timing_rule
$(ECO)/reports/final_timing_$(1)_$(2).rpt: $(ECO)/final.def $(ECO)/final_$(2).spef flow/final_timing.tcl \
    constraints/beckum_rcf_$(1).sdc $(ECO_FINAL_COMMON)
	LEVEL=beckum_rcf_1_1 MODE=$(1) CORNER=$(2) THREADS=$$(THREADS) $$(STA) flow/final_timing.tcl \
	  > $(ECO)/final_timing_$(1)_$(2).log 2>&1 || { tail -20 $(ECO)/final_timing_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,func shift,$(foreach corner,$(ECO_CORNERS),$(eval $(call eco_final_timing_rule,$(mode),$(corner)))))

ECO_REPORTS := $(foreach mode,func shift,$(foreach corner,$(ECO_CORNERS),$(ECO)/reports/final_timing_$(mode)_$(corner).rpt))

.PHONY: eco
eco: $(ECO)/final.gds $(foreach corner,$(ECO_CORNERS),$(ECO)/final_$(corner).spef) $(ECO_REPORTS)

# FROZEN EXCEPTIONS
# The sign-off's [frozen] table lists the cells that the ECO removed. This
# prints them as a TOML array from the ECO's figures report.
.PHONY: eco-except
eco-except: $(ECO)/final.def
	@sed -n 's/^removed \(.*\)/  "\1",/p' $(ECO)/reports/eco_figures.rpt | sed 's/\\/\\\\/g'

# PICTURE
# The routed 1.1 top, drawn small for the run record.
doc/images/beckum_rcf_1_1.png: $(ECO)/final.def build/rcf_slice/rcf_slice.lef flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$< BLOCK_LEFS=build/rcf_slice/rcf_slice.lef WIDTH=800 IMAGE=$@ \
	  openroad -no_init -exit flow/picture.tcl > $(ECO)/final_picture.log 2>&1 \
	  || { tail -20 $(ECO)/final_picture.log; exit 1; }
