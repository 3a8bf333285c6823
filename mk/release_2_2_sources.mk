# RELEASE 2.2 SOURCES
# Release 2.2 adds the slice's PIN_FAIL register and new IDs to 2.1, as a
# change in metal on the routed 2.1 levels. Its sources are those of 2.1
# with the 2.2 patches applied last: the RTL in one patch and the testbench
# in another, since tb/ and the 1.1 testbench patch stay as they are.
SRC_2_2 := build/src_2_2
RELEASE_2_2_PATCHES := patches/release_2_2_pin_fail.patch patches/release_2_2_bench.patch patches/release_2_2_fill_level.patch \
    patches/release_2_2_fill_level_bench.patch
SRC_2_2_PATCHES := eco/rtl.patch eco/tb.patch $(RELEASE_2_0_PATCHES) $(RELEASE_2_1_PATCHES) $(RELEASE_2_2_PATCHES)
SRC_2_2_FILES := $(sort $(addprefix $(SRC_2_2)/,$(wildcard rtl/*.sv tb/*.sv tb/cells/*.v)) \
    $(filter $(SRC_2_2)/%,$(call design_files,rcf_slice_2_2) $(call design_files,beckum_rcf_2_2)))

$(SRC_2_2)/sources.stamp: $(SRC_2_2_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/cells/*.v) FORCE
	$(stamp_recipe)

$(SRC_2_2_FILES) &: $(SRC_2_2)/sources.stamp
	rm -rf $(SRC_2_2)/rtl $(SRC_2_2)/tb
	cp -r rtl tb $(SRC_2_2)/
	for patch in $(SRC_2_2_PATCHES); do patch -s -p1 -d $(SRC_2_2) < $$patch || exit 1; done

.PHONY: sources-2.2 synth-2.2 equiv-2.2 changes-2.2
sources-2.2: $(SRC_2_2_FILES)

# SYNTHESIS
# Both levels go through the rules of build/%/synth.v, as 2.1 does, under
# constraints that equal those of 2.1. The netlists serve the proofs and
# the comparison with 2.1 below, not a new layout.
SYNTH_BLACKBOXES_rcf_slice_2_2 :=
SYNTH_BLACKBOXES_beckum_rcf_2_2 := rcf_slice
EQ_CLOCKS_rcf_slice_2_2 := $(EQ_CLOCKS_rcf_slice)
EQ_CLOCKS_beckum_rcf_2_2 := $(EQ_CLOCKS_beckum_rcf)

synth-2.2: build/rcf_slice_2_2/synth.v build/beckum_rcf_2_2/synth.v

# EQUIVALENCE
equiv-2.2: build/eq/rcf_slice_2_2-synth/pass build/eq/beckum_rcf_2_2-synth/pass

# CHANGED REGISTERS
# Each level's 2.2 netlist is compared with the 2.1 one register by
# register, and the registers whose next state differs, or that only 2.2
# has, are listed for the change in metal. The 2.1 netlists are taken as
# built. Their content is hashed into a stamp, so that no 2.2 rule can make
# a 2.1 stage run again.
changes-2.2: build/eq/rcf_slice_2_2-changes/points.txt build/eq/beckum_rcf_2_2-changes/points.txt

.PRECIOUS: build/%_2_2/release_2_1.stamp
build/%_2_2/release_2_1.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum build/$*_2_1/synth.v > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SIGN-OFF
# The function part of both 2.2 configurations: design, testbench, mutants
# and coverage, on the sources alone.
SIGNOFF_2_2 ?= signoff

.PHONY: bench-2.2
bench-2.2: sources-2.2
	signoff run $(SIGNOFF_2_2)/rcf_slice_2_2.toml --only lock,design,bench,mutants,coverage --out $(RUNS)/rcf_slice-2.2-bench
	signoff run $(SIGNOFF_2_2)/beckum_rcf_2_2.toml --only lock,design,bench,mutants,coverage --out $(RUNS)/beckum_rcf-2.2-bench
