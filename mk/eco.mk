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
