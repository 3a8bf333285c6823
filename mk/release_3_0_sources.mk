# RELEASE 3.0 SOURCES (BECKUM-RCF 1K)
# Release 3.0 is the derivative with every memory doubled in depth, on a
# new implementation of both levels. Its sources are those of 2.2 with the
# 3.0 patches applied last: the RTL in one patch and the testbench in
# another, since tb/ and the earlier patches stay as they are. The levels
# keep the modules' names, rcf_slice and beckum_rcf; the build folders,
# constraints and configurations carry the derivative's names.
SRC_1K := build/src_1k
RELEASE_1K_PATCHES := patches/release_3_0_deep_memories.patch patches/release_3_0_bench.patch
SRC_1K_PATCHES := $(SRC_2_2_PATCHES) $(RELEASE_1K_PATCHES)
SRC_1K_FILES := $(sort $(addprefix $(SRC_1K)/,$(wildcard rtl/*.sv tb/*.sv tb/cells/*.v)) \
    $(filter $(SRC_1K)/%,$(call design_files,rcf_slice_1k) $(call design_files,beckum_rcf_1k)))

$(SRC_1K)/sources.stamp: $(SRC_1K_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/cells/*.v) FORCE
	$(stamp_recipe)

$(SRC_1K_FILES) &: $(SRC_1K)/sources.stamp
	rm -rf $(SRC_1K)/rtl $(SRC_1K)/tb
	cp -r rtl tb $(SRC_1K)/
	for patch in $(SRC_1K_PATCHES); do patch -s -p1 -d $(SRC_1K) < $$patch || exit 1; done

.PHONY: sources-1k synth-1k equiv-1k
sources-1k: $(SRC_1K_FILES)

# SYNTHESIS
# Both levels go through the rules of build/%/synth.v with the 1024x32 as
# their SRAM. The top keeps each slice as a black box.
SRAM_1K := RM_IHPSG13_2P_1024x32_c2_bm_bist
SYNTH_SRAM_rcf_slice_1k := $(SRAM_1K)
SYNTH_SRAM_beckum_rcf_1k := $(SRAM_1K)
SRAM_LIB_SLOW_rcf_slice_1k := $(KIT)/sg13g2_sram/lib/$(SRAM_1K)_slow_1p08V_125C.lib
SRAM_LIB_SLOW_beckum_rcf_1k := $(SRAM_LIB_SLOW_rcf_slice_1k)
SYNTH_BLACKBOXES_rcf_slice_1k :=
SYNTH_BLACKBOXES_beckum_rcf_1k := rcf_slice
EQ_CLOCKS_rcf_slice_1k := $(EQ_CLOCKS_rcf_slice)
EQ_CLOCKS_beckum_rcf_1k := $(EQ_CLOCKS_beckum_rcf)

synth-1k: build/rcf_slice_1k/synth.v build/beckum_rcf_1k/synth.v

# EQUIVALENCE
equiv-1k: build/eq/rcf_slice_1k-synth/pass build/eq/beckum_rcf_1k-synth/pass
