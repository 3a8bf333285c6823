# TIMING MODELS ACROSS RELEASES
# The models of releases 1.1 and 2.0 are compared with release 1.0's,
# those of 2.1 with 2.0's, those of 2.2 with 2.1's and those of 1K with
# 2.2's, arc by arc at every port and corner, into build/checks/models/KEY/. The targets read the
# hand-off models as they stand and never build them, since a rule on them
# would rebuild the 1.0 layouts by date. A missing model fails the
# comparison.
MODEL_COMPARE := build/checks/models
MODEL_CORNERS := slow typ fast

# The arguments are the later key, the cell, the earlier key and the two
# release labels. A key's models are named after the cell unless
# MODEL_FILES_KEY gives another name, {corner} standing for the corner.
model_files = $(or $(MODEL_FILES_$(1)),build/handoff/$(1)/$(2)_{corner}.lib)

define model_compare
mkdir -p $(MODEL_COMPARE)/$(1)
python3 scripts/compare_models.py --name $(1) --cell $(2) --labels $(4) $(5) --corners $(MODEL_CORNERS) \
  --reference '$(call model_files,$(3),$(2))' --model '$(call model_files,$(1),$(2))' \
  --report $(MODEL_COMPARE)/$(1)/report.txt --tables $(MODEL_COMPARE)/$(1)/tables.csv > $(MODEL_COMPARE)/$(1)/compare.log 2>&1 \
  || { grep FAIL $(MODEL_COMPARE)/$(1)/compare.log || tail -20 $(MODEL_COMPARE)/$(1)/compare.log; exit 1; }
tail -1 $(MODEL_COMPARE)/$(1)/report.txt
endef

.PHONY: model-compare model-compare-1.1 model-compare-2.0 model-compare-2.1 model-compare-2.2 model-compare-1k
model-compare: model-compare-1.1 model-compare-2.0 model-compare-2.1 model-compare-2.2 model-compare-1k

model-compare-1.1:
	$(call model_compare,beckum_rcf_1_1,beckum_rcf,beckum_rcf,1.0,1.1)

model-compare-2.0:
	$(call model_compare,beckum_rcf_2_0,beckum_rcf,beckum_rcf,1.0,2.0)
	$(call model_compare,rcf_slice_2_0,rcf_slice,rcf_slice,1.0,2.0)

model-compare-2.1:
	$(call model_compare,beckum_rcf_2_1,beckum_rcf,beckum_rcf_2_0,2.0,2.1)
	$(call model_compare,rcf_slice_2_1,rcf_slice,rcf_slice_2_0,2.0,2.1)

model-compare-2.2:
	$(call model_compare,beckum_rcf_2_2,beckum_rcf,beckum_rcf_2_1,2.1,2.2)
	$(call model_compare,rcf_slice_2_2,rcf_slice,rcf_slice_2_1,2.1,2.2)

model-compare-1k:
	$(call model_compare,beckum_rcf_1k,beckum_rcf,beckum_rcf_2_2,2.2,1K)
	$(call model_compare,rcf_slice_1k,rcf_slice,rcf_slice_2_2,2.2,1K)

# BAD INPUT
# A model cut short inside a timing group must stop the comparison.
MODEL_CASES := build/checks/model-cases

.PHONY: model-cases
model-cases: CASES := $(MODEL_CASES)
model-cases:
	rm -rf $(MODEL_CASES)
	mkdir -p $(MODEL_CASES)
	$(call expect_failure,python3 scripts/compare_models.py --name truncated_block --cell small_block --corners slow \
	  --reference tests/cases/small_block.lib --model tests/cases/truncated_block.lib \
	  --report $(MODEL_CASES)/truncated_block.txt,compare_models,FAIL: tests/cases/truncated_block.lib:37: file ends inside)

check-cases: model-cases
