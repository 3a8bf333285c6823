# SPARE REACH
# Each spare group's distance to the logic round it, on a routed level.
# The layouts are built elsewhere, so the database is read again on every
# call and a missing one stops the rule. SPARE_USED_<level> names a list of
# the spares that a fix uses, one a line, whose wires are then measured.
SPARE_REACH := build/spare_reach
SPARE_REACH_CASES := build/checks/spare-reach-cases
spare_reach_database = $(or $(SPARE_REACH_DATABASE_$(1)),build/$(1)/final.def)

.PHONY: spare-reach-2.1 spare-reach-cases
spare-reach-2.1: $(SPARE_REACH)/rcf_slice_2_1/report.txt $(SPARE_REACH)/beckum_rcf_2_1/report.txt

$(SPARE_REACH)/%/report.txt: scripts/spare_reach.tcl FORCE
	@test -f $(call spare_reach_database,$*) || { echo "FAIL: no database $(call spare_reach_database,$*)"; exit 1; }
	mkdir -p $(@D)
	LEVEL=$* OUT=$(@D) DATABASE=$(call spare_reach_database,$*) $(if $(SPARE_USED_$*),USED=$(SPARE_USED_$*)) \
	  $(PNR) scripts/spare_reach.tcl > $(@D)/spare_reach.log 2>&1 || { tail -20 $(@D)/spare_reach.log; exit 1; }
	sed -n '/^spare groups/,$$p' $@

# BAD INPUTS
check-cases: spare-reach-cases
spare-reach-cases: CASES := $(SPARE_REACH_CASES)
spare-reach-cases:
	rm -rf $(CASES)
	mkdir -p $(CASES)
	$(call expect_failure,LEVEL=rcf_slice_2_1 OUT=$(CASES)/no_spares DATABASE=tests/cases/small_slice.def \
	  $(PNR) scripts/spare_reach.tcl,no_spares,FAIL: no spare cells in tests/cases/small_slice.def)
	$(call expect_failure,LEVEL=rcf_slice_2_1 OUT=$(CASES)/unknown_spare DATABASE=tests/cases/spare_used.def \
	  USED=tests/cases/spare_used_unknown.txt $(PNR) scripts/spare_reach.tcl,unknown_spare,FAIL: used spare spare_0_2_inv_1 is not a spare of rcf_slice_2_1)
	$(call expect_failure,LEVEL=rcf_slice_2_1 OUT=$(CASES)/tied_spare DATABASE=tests/cases/spare_used.def \
	  USED=tests/cases/spare_used_tied.txt $(PNR) scripts/spare_reach.tcl,tied_spare,FAIL: used spare spare_0_1_nand2_1 connects to nothing but its group's ties)
