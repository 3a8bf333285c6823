# MASK LIST
# Release 2.2 changes the 2.1 levels in metal only. Each level's 2.2 GDS is
# compared with its 2.1 GDS layer by layer, whole hierarchy, and the report
# lists every layer with its name in the kit's layer map and whether it
# changed. A change on any layer below Metal1, or on a marker of the cells,
# fails, and so does a layer that cannot be read or classed.
MASK_LEVELS := rcf_slice beckum_rcf

define mask_list_rule
build/$(1)_2_2/reports/mask_list.rpt: build/$(1)_2_2/final.gds build/$(1)_2_1/final.gds scripts/mask_list.py
	mkdir -p $$(@D)
	$(PYTHON_EXE) scripts/mask_list.py --reference build/$(1)_2_1/final.gds --layout $$< --labels 2.1 2.2 --top $(1) --report $$@.part
	mv $$@.part $$@
endef
$(foreach level,$(MASK_LEVELS),$(eval $(call mask_list_rule,$(level))))

.PHONY: mask-list-2.2
mask-list-2.2: $(foreach level,$(MASK_LEVELS),build/$(level)_2_2/reports/mask_list.rpt)

# BAD INPUTS
# A copy of the 2.1 slice GDS with one logic cell moved by a site, and one
# cut short, must both fail. They read the 2.1 slice as built, so they run
# with the 2.2 checks rather than in check-cases.
MASK_CASES := build/checks/mask-list-cases

.PHONY: mask-list-cases
mask-list-cases: CASES := $(MASK_CASES)
mask-list-cases: build/rcf_slice_2_1/final.gds scripts/mask_list.py tests/cases/moved_cell_gds.py
	rm -rf $(MASK_CASES)
	mkdir -p $(MASK_CASES)
	$(PYTHON_EXE) tests/cases/moved_cell_gds.py $< $(MASK_CASES)/moved_cell.gds
	$(call expect_failure,$(PYTHON_EXE) scripts/mask_list.py --reference $< --layout $(MASK_CASES)/moved_cell.gds --labels 2.1 moved \
	  --report $(MASK_CASES)/moved_cell.rpt,mask_list_moved_cell,FAIL: base layer Activ.drawing (1/0) differs)
	head -c 1000000 $< > $(MASK_CASES)/truncated.gds
	$(call expect_failure,$(PYTHON_EXE) scripts/mask_list.py --reference $< --layout $(MASK_CASES)/truncated.gds --labels 2.1 truncated \
	  --report $(MASK_CASES)/truncated.rpt,mask_list_truncated,FAIL: Unexpected end-of-file)
