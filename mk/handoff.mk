# HAND-OFF VIEWS
# Each level's GDS, abstract, timing models, netlists, parasitics,
# constraints and pin order, from its routed layout into build/handoff/LEVEL/.
# Scratch files and logs go to build/handoff/work/, and the report of every
# check of the views to build/handoff/checks/.
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_SLICES := u_slice0 u_slice1 u_slice2 u_slice3

# The top is timed with the slice's views from its own layout, as in the
# sign-off. CORNER in a library name stands for each corner in turn.
HANDOFF_BLOCK_VIEWS_rcf_slice :=
HANDOFF_BLOCK_VIEWS_beckum_rcf := build/rcf_slice/rcf_slice.lef $(foreach corner,$(HANDOFF_CORNERS),build/rcf_slice/rcf_slice_$(corner).lib)
HANDOFF_BLOCK_LIBS_rcf_slice :=
HANDOFF_BLOCK_LIBS_beckum_rcf := build/rcf_slice/rcf_slice_CORNER.lib

handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),build/$(1)/final_$(corner).spef)

# LAYOUT FILES
# Nothing here makes these, so they are kept as they are, whatever make
# takes them for.
.SECONDARY: $(foreach level,$(LEVELS),build/$(level)/final_pg.v build/$(level)/final.v build/$(level)/final.def \
    build/$(level)/final.gds build/$(level)/9_detail_route.odb $(call handoff_spefs,$(level)))

$(HANDOFF_WORK)/%/files.done: build/%/final.gds build/%/final.v build/%/final_pg.v $$(call handoff_spefs,$$*) flow/%/pins.txt
	mkdir -p $(@D) $(HANDOFF)/$*
	cp build/$*/final.gds $(HANDOFF)/$*/$*.gds
	cp build/$*/final.v $(HANDOFF)/$*/$*.v
	cp build/$*/final_pg.v $(HANDOFF)/$*/$*_pg.v
	$(foreach corner,$(HANDOFF_CORNERS),cp build/$*/final_$(corner).spef $(HANDOFF)/$*/$*_$(corner).spef;)
	cp flow/$*/pins.txt $(HANDOFF)/$*/$*_pins.txt
	touch $@

$(HANDOFF_CHECKS)/%/gds.pass: $(HANDOFF_WORK)/%/files.done build/%/final.def scripts/gds_check.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/gds_check.py --gds $(HANDOFF)/$*/$*.gds --def build/$*/final.def --top $* --report $(@D)/gds.txt
	touch $@

# STANDALONE CONSTRAINTS
# The committed constraints are read on the routed netlist behind the
# built tree and written back with every budget as a number and a pin, one
# file for each mode and corner, since a budget may count from the mean
# clock arrival of its corner.
define handoff_sdc_rule
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: constraints/$(1)_$(2).sdc scripts/standalone_sdc.tcl build/$(1)/final.v \
    build/$(1)/final_$(3).spef $(HANDOFF_BLOCK_VIEWS_$(1))
	mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	LEVEL=$(1) MODE=$(2) CORNER=$(3) OUT=$$@ BUILD=build/$(1) BLOCK_LIBS="$(HANDOFF_BLOCK_LIBS_$(1))" \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/standalone_sdc.tcl > $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log; exit 1; }
	grep -q "^constraints of $(1) in mode $(2) at the $(3) corner written" $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log; exit 1; }

$(HANDOFF_CHECKS)/$(1)/sdc_$(2)_$(3).pass: $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc scripts/sdc_check.py scripts/sdc_readback.tcl build/$(1)/final.v
	mkdir -p $$(@D)
	python3 scripts/sdc_check.py --sdc $$< --level $(1) --netlist build/$(1)/final.v \
	  $(if $(HANDOFF_BLOCK_LIBS_$(1)),--block-lib $(subst CORNER,slow,$(HANDOFF_BLOCK_LIBS_$(1)))) --report $$(@D)/sdc_$(2)_$(3).txt
	touch $$@
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# TIMING MODELS AND ABSTRACT
# Each corner's model comes from that corner's functional constraints
# without the driving cells, which would count into every arc, and with
# scan_en free, so that the scan enable and the chains have arcs for shift
# mode too.
define handoff_view_rule
$(HANDOFF_WORK)/$(1)/views_$(2).sdc: $(HANDOFF)/$(1)/$(1)_func_$(2).sdc
	mkdir -p $$(@D)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis 0 \[get_ports {scan_en}\]' $$< > $$@

$(HANDOFF)/$(1)/$(1)_$(2).lib $(if $(filter slow,$(2)),$(HANDOFF_WORK)/$(1)/abstract.lef) &: build/$(1)/9_detail_route.odb \
    build/$(1)/final_$(2).spef $(HANDOFF_WORK)/$(1)/views_$(2).sdc flow/views.tcl flow/open.tcl flow/settings.tcl flow/$(1)/settings.tcl \
    $(HANDOFF_BLOCK_VIEWS_$(1))
	mkdir -p $(HANDOFF)/$(1)
	LEVEL=$(1) CORNERS=$(2) SDC=$(HANDOFF_WORK)/$(1)/views_$(2).sdc LIBERTY=$(HANDOFF)/$(1)/$(1)_$(2).lib \
	  $(if $(filter slow,$(2)),ABSTRACT=$(HANDOFF_WORK)/$(1)/abstract.lef) THREADS=$(THREADS) \
	  $$(PNR) flow/views.tcl > $(HANDOFF_WORK)/$(1)/views_$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/views_$(2).log; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view_rule,$(level),$(corner)))))

# The abstract writer closes each layer over the die's bounding box, which
# the outline script cuts back to the die polygon.
define handoff_lef_rule
$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_WORK)/$(1)/abstract.lef build/$(1)/final.def flow/lef_outline.py
	cp $$< $$@
	python3 flow/lef_outline.py build/$(1)/final.def $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_lef_rule,$(level))))

$(HANDOFF_CHECKS)/%/lef.pass: $(HANDOFF)/$$*/$$*.lef build/%/final.def build/%/final.v scripts/lef_check.py flow/lef_outline.py
	mkdir -p $(@D)
	python3 scripts/lef_check.py --lef $< --def build/$*/final.def --netlist build/$*/final.v --top $* --report $(@D)/lef.txt
	touch $@

# MODEL CHECKS
# Each model is timed against the layout that it stands for, one mode and
# corner a session, and every slack at a boundary pin is compared. The
# slice is timed inside the routed top, once by its model and once flat
# with its netlist and parasitics under each instance. The top's model is
# timed as the only cell of a netlist with the top's ports, against the
# top's own layout, with the budgets counted from the clock ports, since
# the reference pins lie inside the layout.
# A model may be 30 ps optimistic at zero slack, under the 50 ps hold
# uncertainty, and 2% of the slack more beyond it; it may be 0.1 ns
# pessimistic. The top's west response ports run straight into slice pins,
# whose arcs hang on the slew there, and its model reads up to 66 ps from
# the layout on them, pessimistic in setup and optimistic where hold has
# 5 ns in hand.
HANDOFF_TOLERANCE := 0.030
HANDOFF_BOUNDED_beckum_rcf := core_rst_n host_rst_n
TOP_CLOCK_PORTS := cclk c2clk rclk0 rclk1 hclk tclk

define view_check_recipe
mkdir -p $(@D)
SIDE=$(1) CORNER=$(2) OUT=$@ LIBS="$(3)" NETLISTS="$(4)" TOP=$(5) SPEF="$(6)" SDC=$(7) CLOCK_PORTS="$(8)" \
  BLOCKS="$(9)" BLOCK_CLOCKS="cclk rclk" $(PNR) scripts/view_check.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
! grep -i "not found\|matches nothing" $(basename $@).log
endef

# The flat top takes its own parasitics, then the slice's under each
# instance.
$(foreach corner,$(HANDOFF_CORNERS),$(eval SLICE_FLAT_SPEF_$(corner) := build/beckum_rcf/final_$(corner).spef \
  $(foreach slice,$(HANDOFF_SLICES),$(slice) build/rcf_slice/final_$(corner).spef)))

define slice_check_rule
$(HANDOFF_WORK)/rcf_slice/model/$(1)_$(2)_hier.txt: $(HANDOFF)/rcf_slice/rcf_slice_$(2).lib build/beckum_rcf/final.v \
    build/beckum_rcf/final_$(2).spef $(HANDOFF)/beckum_rcf/beckum_rcf_$(1)_$(2).sdc scripts/view_check.tcl
	$$(call view_check_recipe,hier,$(2),$(HANDOFF)/rcf_slice/rcf_slice_$(2).lib,build/beckum_rcf/final.v,beckum_rcf,build/beckum_rcf/final_$(2).spef,$(HANDOFF)/beckum_rcf/beckum_rcf_$(1)_$(2).sdc,,$(HANDOFF_SLICES))

$(HANDOFF_WORK)/rcf_slice/model/$(1)_$(2)_flat.txt: build/rcf_slice/final.v build/beckum_rcf/final.v build/rcf_slice/final_$(2).spef \
    build/beckum_rcf/final_$(2).spef $(HANDOFF)/beckum_rcf/beckum_rcf_$(1)_$(2).sdc scripts/view_check.tcl
	$$(call view_check_recipe,flat,$(2),,build/rcf_slice/final.v build/beckum_rcf/final.v,beckum_rcf,$(SLICE_FLAT_SPEF_$(2)),$(HANDOFF)/beckum_rcf/beckum_rcf_$(1)_$(2).sdc,,$(HANDOFF_SLICES))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call slice_check_rule,$(mode),$(corner)))))

$(HANDOFF_WORK)/beckum_rcf/model.v: build/beckum_rcf/final.v scripts/view_check.py
	mkdir -p $(@D)
	python3 scripts/view_check.py wrapper --netlist $< --top beckum_rcf --out $@

define top_check_rule
$(HANDOFF_WORK)/beckum_rcf/ports_$(1).sdc: $(HANDOFF)/beckum_rcf/beckum_rcf_func_$(1).sdc
	mkdir -p $$(@D)
	grep -v -e '^current_design' -e '^set_case_analysis 0 \[get_ports {scan_en}\]' $$< \
	  | sed 's/ -reference_pin \[get_pins {[^}]*}\]//' > $$@

$(HANDOFF_WORK)/beckum_rcf/model/func_$(1)_model.txt: $(HANDOFF)/beckum_rcf/beckum_rcf_$(1).lib $(HANDOFF_WORK)/beckum_rcf/model.v \
    $(HANDOFF_WORK)/beckum_rcf/ports_$(1).sdc scripts/view_check.tcl
	$$(call view_check_recipe,model,$(1),$(HANDOFF)/beckum_rcf/beckum_rcf_$(1).lib,$(HANDOFF_WORK)/beckum_rcf/model.v,beckum_rcf_model,,$(HANDOFF_WORK)/beckum_rcf/ports_$(1).sdc,$(TOP_CLOCK_PORTS),)

$(HANDOFF_WORK)/beckum_rcf/model/func_$(1)_layout.txt: build/rcf_slice/rcf_slice_$(1).lib build/beckum_rcf/final.v \
    build/beckum_rcf/final_$(1).spef $(HANDOFF_WORK)/beckum_rcf/ports_$(1).sdc scripts/view_check.tcl
	$$(call view_check_recipe,layout,$(1),build/rcf_slice/rcf_slice_$(1).lib,build/beckum_rcf/final.v,beckum_rcf,build/beckum_rcf/final_$(1).spef,$(HANDOFF_WORK)/beckum_rcf/ports_$(1).sdc,$(TOP_CLOCK_PORTS),)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_check_rule,$(corner))))

model_cases = $(foreach mode,$(2),$(foreach corner,$(HANDOFF_CORNERS),\
  --case $(mode) $(corner) $(HANDOFF_WORK)/$(1)/model/$(mode)_$(corner)_$(3).txt $(HANDOFF_WORK)/$(1)/model/$(mode)_$(corner)_$(4).txt))
model_slacks = $(foreach mode,$(2),$(foreach corner,$(HANDOFF_CORNERS),$(foreach side,$(3),$(HANDOFF_WORK)/$(1)/model/$(mode)_$(corner)_$(side).txt)))

$(HANDOFF_CHECKS)/rcf_slice/model.pass: $(call model_slacks,rcf_slice,$(HANDOFF_MODES),hier flat) scripts/view_check.py
	mkdir -p $(@D)
	python3 scripts/view_check.py judge --name rcf_slice_model --tolerance $(HANDOFF_TOLERANCE) \
	  $(call model_cases,rcf_slice,$(HANDOFF_MODES),hier,flat) --report $(@D)/model.txt
	touch $@

$(HANDOFF_CHECKS)/beckum_rcf/model.pass: $(call model_slacks,beckum_rcf,func,model layout) scripts/view_check.py
	mkdir -p $(@D)
	python3 scripts/view_check.py judge --name beckum_rcf_model --tolerance $(HANDOFF_TOLERANCE) \
	  --bounded $(HANDOFF_BOUNDED_beckum_rcf) $(call model_cases,beckum_rcf,func,model,layout) --report $(@D)/model.txt
	touch $@

# ARCS OF EVERY PORT
# Every port of each model has the arcs of its kind: insertion delays at a
# clock, setup and hold at an input, a clock-to-output delay at an output.
# At the top, tclk and scan_mode serve shift mode alone, which the model
# does not cover, bits 27:26 of the host request are unread, and the
# resets are bounded without a hold check.
HANDOFF_CLOCKS_rcf_slice := cclk rclk
HANDOFF_CLOCKS_beckum_rcf := cclk c2clk rclk0 rclk1 hclk
HANDOFF_ARCLESS_rcf_slice :=
HANDOFF_ARCLESS_beckum_rcf := tclk scan_mode host_req_data[26] host_req_data[27]

$(HANDOFF_CHECKS)/%/arcs.pass: $$(foreach corner,$$(HANDOFF_CORNERS),$(HANDOFF)/$$*/$$*_$$(corner).lib) build/%/final.v scripts/view_check.py
	mkdir -p $(@D)
	python3 scripts/view_check.py arcs --name $*_arcs --liberty $(filter %.lib,$^) --netlist build/$*/final.v --top $* \
	  --clocks $(HANDOFF_CLOCKS_$*) --none $(HANDOFF_ARCLESS_$*) --setup-only $(HANDOFF_BOUNDED_$*) --report $(@D)/arcs.txt
	touch $@

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),$(HANDOFF_WORK)/$(level)/files.done $(HANDOFF)/$(level)/$(level).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/$(level)/sdc_$(mode)_$(corner).pass)) \
    $(HANDOFF_CHECKS)/$(level)/gds.pass $(HANDOFF_CHECKS)/$(level)/lef.pass $(HANDOFF_CHECKS)/$(level)/arcs.pass $(HANDOFF_CHECKS)/$(level)/model.pass)

# BAD INPUTS
# Each check of the views refuses an input of tests/cases, as the project's
# other checks do in check-cases.
HANDOFF_CASES := build/checks/handoff-cases

.PHONY: handoff-cases
handoff-cases: CASES := $(HANDOFF_CASES)
handoff-cases:
	rm -rf $(HANDOFF_CASES)
	mkdir -p $(HANDOFF_CASES)
	$(PYTHON_EXE) tests/cases/empty_sram.py $(HANDOFF_CASES)/empty_sram.gds
	$(call expect_failure,$(PYTHON_EXE) scripts/gds_check.py --gds $(HANDOFF_CASES)/empty_sram.gds --def tests/cases/small_slice.def \
	  --top rcf_slice --report $(HANDOFF_CASES)/gds_check.txt,gds_check,is empty)
	$(call expect_failure,python3 scripts/sdc_check.py --sdc tests/cases/stale_reference.sdc --level small_block \
	  --netlist tests/cases/small_block.v --report $(HANDOFF_CASES)/sdc_check.txt,sdc_check,not found)
	$(call expect_failure,python3 scripts/lef_check.py --lef tests/cases/uncut_block.lef --def tests/cases/small_block.def \
	  --netlist tests/cases/small_block.v --top small_block --report $(HANDOFF_CASES)/lef_check.txt,lef_check,FAIL: obstruction)
	$(call expect_failure,python3 scripts/view_check.py judge --name small_model --tolerance $(HANDOFF_TOLERANCE) \
	  --case func slow tests/cases/model_slacks/func_slow_model.txt tests/cases/model_slacks/func_slow_layout.txt \
	  --report $(HANDOFF_CASES)/view_check.txt,view_check,FAIL: func slow: u_slice0/reg_rvalid setup)
	$(call expect_failure,python3 scripts/view_check.py arcs --name small_block_arcs --liberty tests/cases/small_block.lib \
	  --netlist tests/cases/small_block.v --top small_block --clocks clk --none spare --report $(HANDOFF_CASES)/arcs.txt,arcs,d has no hold arc)
	$(call expect_failure,python3 scripts/view_check.py keep --name small_block_keeps --lef tests/cases/moved_pin_block.lef \
	  --reference-lef tests/cases/small_block.lef --report $(HANDOFF_CASES)/keep.txt,keep,FAIL: pin d has Metal3 59.28 36.64)

check-cases: handoff-cases

# BITMAP PROOF
.PHONY: formal
formal: build/formal/rcf_bitmap.pass

build/formal/rcf_bitmap.pass: formal/rcf_bitmap.sby formal/rcf_bitmap_harness.sv formal/rcf_sram_2p_512x32.sv rtl/rcf_bitmap.sv rtl/rcf_slice_pkg.sv
	@mkdir -p $(@D)
	cd formal && sby -f --prefix ../build/formal/rcf_bitmap rcf_bitmap.sby prove broken reach > ../build/formal/rcf_bitmap.log 2>&1 \
	  || { tail -20 ../build/formal/rcf_bitmap.log; exit 1; }
	touch $@
