SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.SECONDEXPANSION:

LEVELS := rcf_slice beckum_rcf
DESIGNS ?= designs
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

empty :=
space := $(empty) $(empty)
comma := ,

# DESIGN SOURCES
# Each level's design file lists its RTL in compile order.
design_files = $(shell test -f $(DESIGNS)/$(1).json && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGNS)/$(1).json)

# A level's module is the top of its design file, since a release's build
# folder and constraints carry the release in their name and the module does
# not.
design_top = $(shell test -f $(DESIGNS)/$(1).json && python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGNS)/$(1).json)

# CONTENT STAMPS
# A stage depends on a stamp that holds the hashes of its inputs. The stamp
# is rewritten only when a hash changes, so a stage reruns on new content and
# not on a file's new date.
define stamp_recipe
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:
.PRECIOUS: build/%/synth.stamp

build/%/synth.stamp: $$(call design_files,$$*) $(DESIGNS)/%.json constraints/%_func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(stamp_recipe)

# LAYOUT OUTPUTS USED HERE
SLICE_PLACED_DEF ?= build/rcf_slice/place.def
SLICE_PLACED_NETLIST ?= build/rcf_slice/place.v

include $(wildcard tools/*.mk)
include $(wildcard mk/*.mk)

# SYNTHESIS
.PHONY: synth
synth: $(foreach level,$(LEVELS),build/$(level)/synth.v)

# EQUIVALENCE
.PHONY: equiv equiv-placed
equiv: $(foreach level,$(LEVELS),build/eq/$(level)-synth/pass)
equiv-placed: build/eq/rcf_slice-placed/pass

# SIGN-OFF
# Each run writes to a folder of its own. The early runs judge constraints
# only: the slice on its placed layout, the top on its synthesized netlist.
RUNS := build/signoff-runs
SIGNOFF_FLAGS ?=

.PHONY: bench bench-1.1 early early-rcf_slice early-beckum_rcf signoff
bench:
	signoff run signoff/beckum_rcf.toml --only lock,design,bench,mutants,coverage --out $(RUNS)/beckum_rcf-bench

# The 1.1 testbench runs on the patched copy of the sources.
bench-1.1: eco-sources
	signoff run signoff/beckum_rcf_1_1.toml --only lock,design,bench,mutants,coverage --out $(RUNS)/beckum_rcf-1.1-bench

early: early-rcf_slice early-beckum_rcf

early-rcf_slice: $(SLICE_PLACED_DEF)
	signoff run signoff/rcf_slice.toml --early $(SLICE_PLACED_DEF) --out $(RUNS)/rcf_slice-early

early-beckum_rcf: build/beckum_rcf/synth.v
	signoff run signoff/beckum_rcf.toml --early build/beckum_rcf/synth.v --out $(RUNS)/beckum_rcf-early

# A release run passes SIGNOFF_FLAGS=--release, under which nothing may be
# open. It runs in two lanes side by side, because one after the other they
# would take over five hours: the releases 1.0 to 2.2 in one, the 1K
# derivative in the other. Every layout stage keeps its pinned thread count,
# so a lane builds the same databases whatever runs beside it. A failed lane
# does not stop the other, and the call fails if either failed.
#
# In the first lane the 1.0 levels are built first. The 1.1 top and the
# levels of 2.0, 2.1 and 2.2 are built inside the recipe, so that a failed
# ECO or a failed build of a later release leaves its own sign-offs to fail
# and the rest to run. Release 2.2 is changed in metal on the routed 2.1
# levels, so it is built after 2.1 and not started when 2.1 failed to build,
# which would only start 2.1 again. The configurations are judged in turn,
# each slice before the tops that hold it, because a top's run reads its
# slice's report from the folder beside its own. The 2.1 power table is read
# from the 2.1 runs behind them. The project's checks on every layout and
# the hand-off views of every release follow, one release at a time. The
# checks and views of 2.0, 2.1 or 2.2 are not started after a failed build
# of that release, which would only start it again, and count as failed.
# Each part runs whatever the one before it found, so that one call gives
# the whole verdict.
SIGNOFF_RUNS := rcf_slice:rcf_slice beckum_rcf:beckum_rcf beckum_rcf_1_1:beckum_rcf-1.1 rcf_slice_2_0:rcf_slice-2.0 \
    beckum_rcf_2_0:beckum_rcf-2.0 rcf_slice_2_1:rcf_slice-2.1 beckum_rcf_2_1:beckum_rcf-2.1 rcf_slice_2_2:rcf_slice-2.2 \
    beckum_rcf_2_2:beckum_rcf-2.2

.PHONY: signoff-releases signoff-1k
# Files that checks of both lanes read are made before the lanes start, so
# that the two never write one file at once. The 1K top's models are
# compared with the 2.2 top's only after both lanes, because the first lane
# writes the 2.2 models near its end.
signoff:
	status=0; \
	$(MAKE) --no-print-directory $(CELL_MODELS) $(ANTENNA_DECK) || status=1; \
	$(MAKE) --no-print-directory -k -j2 signoff-releases signoff-1k || status=1; \
	$(MAKE) --no-print-directory $(HANDOFF_CHECKS)/beckum_rcf_1k/models.pass || status=1; \
	exit $$status

signoff-releases: $(foreach level,$(LEVELS),build/$(level)/final.gds $(call final_timing_reports,$(level)))
	status=0; \
	$(MAKE) --no-print-directory eco || status=1; \
	built_2_0=1; \
	$(MAKE) --no-print-directory release-2.0 || { status=1; built_2_0=0; }; \
	built_2_1=1; \
	$(MAKE) --no-print-directory release-2.1 || { status=1; built_2_1=0; }; \
	built_2_2=0; \
	if [ $$built_2_1 = 1 ]; then \
	  built_2_2=1; \
	  $(MAKE) --no-print-directory release-2.2 || { status=1; built_2_2=0; }; \
	else \
	  echo "FAIL: release 2.1 did not build, so release 2.2 was not started"; \
	fi; \
	for run in $(SIGNOFF_RUNS); do \
	  signoff run signoff/$${run%%:*}.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(RUNS)/$${run#*:} || status=1; \
	done; \
	if [ $$built_2_1 = 1 ]; then \
	  $(MAKE) --no-print-directory power-table-2.1 || status=1; \
	else \
	  echo "FAIL: release 2.1 did not build, so its power table was not read"; \
	fi; \
	$(MAKE) --no-print-directory -k checks-1.0 checks-1.1 || status=1; \
	$(MAKE) --no-print-directory -k handoff-1.0 handoff-1.1 || status=1; \
	if [ $$built_2_0 = 1 ]; then \
	  $(MAKE) --no-print-directory -k checks-2.0 handoff-2.0 || status=1; \
	else \
	  echo "FAIL: release 2.0 did not build, so its checks and hand-off views were not run"; \
	fi; \
	if [ $$built_2_1 = 1 ]; then \
	  $(MAKE) --no-print-directory -k checks-2.1 handoff-2.1 || status=1; \
	else \
	  echo "FAIL: release 2.1 did not build, so its checks and hand-off views were not run"; \
	fi; \
	if [ $$built_2_2 = 1 ]; then \
	  $(MAKE) --no-print-directory -k checks-2.2 handoff-2.2 || status=1; \
	else \
	  echo "FAIL: release 2.2 did not build, so its checks and hand-off views were not run"; \
	fi; \
	exit $$status

# The second lane builds both 1K levels, signs off the slice and then the
# top, and runs their checks and hand-off views, which are not started
# after a failed build. The comparison of the 1K top's models with 2.2's is
# left to the end of the release target.
SIGNOFF_RUNS_1K := rcf_slice_1k beckum_rcf_1k

signoff-1k:
	status=0; \
	built_1k=1; \
	$(MAKE) --no-print-directory release-1k || { status=1; built_1k=0; }; \
	for run in $(SIGNOFF_RUNS_1K); do \
	  signoff run signoff/$$run.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(RUNS)/$$run || status=1; \
	done; \
	if [ $$built_1k = 1 ]; then \
	  $(MAKE) --no-print-directory -k checks-1k handoff-1k HANDOFF_MORE_beckum_rcf_1k= || status=1; \
	else \
	  echo "FAIL: release 3.0 did not build, so its checks and hand-off views were not run"; \
	fi; \
	exit $$status

# CONTINUOUS INTEGRATION
# The 1K bench first, on both 1K levels: it runs every run of the 2.2 bench
# on the 1K sources, and deep_memories besides. Then release 2.1: its slice
# through legal placement with its own checks, the proof of that netlist,
# and the early runs of both 2.1 levels. Then the same for 1.0, with its
# bench. To keep the run near 20 minutes the 2.2, 2.1 and 2.0 benches, the
# 1K and 2.0 layout steps are left out, since the 1K bench takes a few
# minutes more than the 2.2 bench did. The 2.2 bench runs the same
# testbench as the 1K bench without the 1K patches, and the 2.1 slice runs
# the 2.0 scripts on the same floorplan. The 1.0 bench stays, since only it
# runs the unpatched sources. make bench-2.2, bench-2.1, bench-2.0,
# bench-1.1, place-slice-1k, place-slice-2.0, equiv-placed-2.0 and early-2.0
# run what is left out.
.PHONY: ci
ci:
	$(MAKE) RUNS=build/ci bench-1k
	$(MAKE) place-slice-2.1
	$(MAKE) equiv-placed-2.1
	$(MAKE) RUNS=build/ci early-2.1
	$(MAKE) RUNS=build/ci bench
	$(MAKE) place-slice
	$(MAKE) equiv-placed
	$(MAKE) RUNS=build/ci early

.PHONY: clean
clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level)/synth*) build/eq $(RUNS) build/ci
