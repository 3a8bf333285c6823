# SUPPLY CURRENT DENSITY
# Each supply segment's current from a whole sign-off's IR-drop step,
# against the process's DC limits, with widths and cut counts read from
# the level's final DEF. The report of release R at level L is
# build/checks/current_density_R_L.txt.
CURRENT_DENSITY := build/checks
CURRENT_DENSITY_RUNS := build/signoff-runs
CURRENT_DENSITY_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# $(1) release, $(2) level, $(3) build key, $(4) sign-off run, $(5) slice LEF
# of a top, $(6) the kit's LEF views where the SRAM is not the 512x32
define current_density_rule
$(CURRENT_DENSITY)/current_density_$(1)_$(2).txt: build/$(3)/final.def $(CURRENT_DENSITY_RUNS)/$(4)/ir/VDD.current.csv $(CURRENT_DENSITY_RUNS)/$(4)/ir/VSS.current.csv \
    $(or $(6),$(CURRENT_DENSITY_LEFS)) $(5) scripts/current_density.py
	mkdir -p $$(@D)
	python3 scripts/current_density.py --name $(4) --def build/$(3)/final.def $(addprefix --lef ,$(or $(6),$(CURRENT_DENSITY_LEFS)) $(5)) \
	  --current VDD=$(CURRENT_DENSITY_RUNS)/$(4)/ir/VDD.current.csv --current VSS=$(CURRENT_DENSITY_RUNS)/$(4)/ir/VSS.current.csv --report $$@
endef

$(eval $(call current_density_rule,2.0,rcf_slice,rcf_slice_2_0,rcf_slice-2.0,))
$(eval $(call current_density_rule,2.0,beckum_rcf,beckum_rcf_2_0,beckum_rcf-2.0,build/rcf_slice_2_0/rcf_slice.lef))
$(eval $(call current_density_rule,2.1,rcf_slice,rcf_slice_2_1,rcf_slice-2.1,))
$(eval $(call current_density_rule,2.1,beckum_rcf,beckum_rcf_2_1,beckum_rcf-2.1,build/rcf_slice_2_1/rcf_slice.lef))
$(eval $(call current_density_rule,2.2,rcf_slice,rcf_slice_2_2,rcf_slice-2.2,))
$(eval $(call current_density_rule,2.2,beckum_rcf,beckum_rcf_2_2,beckum_rcf-2.2,build/rcf_slice_2_2/rcf_slice.lef))

# The currents come only from a whole sign-off, which make does not run
# for them.
$(CURRENT_DENSITY_RUNS)/%.current.csv:
	@echo "FAIL: no currents $@, which the level's whole sign-off writes"; exit 1

.PHONY: current-density-2.0 current-density-2.1 current-density-2.2
current-density-2.0: $(CURRENT_DENSITY)/current_density_2.0_rcf_slice.txt $(CURRENT_DENSITY)/current_density_2.0_beckum_rcf.txt
current-density-2.1: $(CURRENT_DENSITY)/current_density_2.1_rcf_slice.txt $(CURRENT_DENSITY)/current_density_2.1_beckum_rcf.txt
current-density-2.2: $(CURRENT_DENSITY)/current_density_2.2_rcf_slice.txt $(CURRENT_DENSITY)/current_density_2.2_beckum_rcf.txt

# BAD INPUTS
# A small grid of the kit's layers with a segment over its limit, a line
# that is not a number, a segment on no shape and a missing file.
CURRENT_DENSITY_CASES := build/checks/current-density-cases
current_density_case = python3 scripts/current_density.py --name $(1) --def tests/cases/supply_grid.def \
    --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef --current VDD=$(2)

.PHONY: current-density-cases
current-density-cases: CASES := $(CURRENT_DENSITY_CASES)
current-density-cases:
	rm -rf $(CURRENT_DENSITY_CASES)
	mkdir -p $(CURRENT_DENSITY_CASES)
	$(call current_density_case,grid,tests/cases/supply_grid_currents.csv)
	$(call expect_failure,$(call current_density_case,over,tests/cases/supply_grid_over_limit.csv),current_over_limit,FAIL: Metal5 ratio 1.2500 over 1)
	$(call expect_failure,$(call current_density_case,unparsed,tests/cases/supply_grid_unparsed.csv),current_unparsed,line 4 cannot be read)
	$(call expect_failure,$(call current_density_case,off,tests/cases/supply_grid_off_shape.csv),current_off_shape,no Metal1 shape of VDD holds it)
	$(call expect_failure,$(call current_density_case,missing,$(CURRENT_DENSITY_CASES)/missing.csv),current_missing,FAIL: cannot read currents)

check-cases: current-density-cases
