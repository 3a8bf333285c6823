# RELEASE 2.0 SOURCES
# Release 2.0 implements both levels anew at 7.5 ns with the function of
# 1.1. Its sources are a copy of rtl/ and tb/ with the 1.1 patches applied,
# then the patches of 2.0 in the order given.
SRC_2_0 := build/src_2_0
RELEASE_2_0_PATCHES :=
SRC_2_0_PATCHES := eco/rtl.patch eco/tb.patch $(RELEASE_2_0_PATCHES)
SRC_2_0_FILES := $(sort $(addprefix $(SRC_2_0)/,$(wildcard rtl/*.sv tb/*.sv tb/cells/*.v)) \
    $(filter $(SRC_2_0)/%,$(call design_files,rcf_slice_2_0) $(call design_files,beckum_rcf_2_0)))

$(SRC_2_0)/sources.stamp: $(SRC_2_0_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/cells/*.v) FORCE
	$(stamp_recipe)

$(SRC_2_0_FILES) &: $(SRC_2_0)/sources.stamp
	rm -rf $(SRC_2_0)/rtl $(SRC_2_0)/tb
	cp -r rtl tb $(SRC_2_0)/
	for patch in $(SRC_2_0_PATCHES); do patch -s -p1 -d $(SRC_2_0) < $$patch || exit 1; done

.PHONY: sources-2.0 synth-2.0
sources-2.0: $(SRC_2_0_FILES)

# SYNTHESIS
# Both levels go through the rules of build/%/synth.v, with the module name
# from their design files.
synth-2.0: build/rcf_slice_2_0/synth.v build/beckum_rcf_2_0/synth.v
