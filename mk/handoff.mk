# HAND-OFF VIEWS
# Each level's GDS, abstract, timing models, netlists, parasitics,
# constraints and pin order, from its routed layout into build/handoff/KEY/.
# Scratch files and logs go to build/handoff/work/, and the report of every
# check of the views to build/handoff/checks/.
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_SLICES := u_slice0 u_slice1 u_slice2 u_slice3

# RELEASES
# A key names a level of a release, its build folder and its hand-off
# folder. Release 1.1 is the 1.0 top after its functional ECO: the same
# module, settings and constraints, with the 1.0 slice under it. Its views
# are named after the module, like those of 1.0. Releases 2.0 and 2.1
# build both levels anew under the 1.0 modules, with constraints of their
# own, and each top holds its own release's slice. Their views are named
# after the modules too. Release 2.2 is the 2.1 levels after a change in
# metal, with constraints and settings of its own, and is handed off as 2.1
# is. Release 3.0 (1K) builds both levels anew under the 1.0 modules, on
# outlines of its own and with the 1024x32, and is handed off as 2.1 is.
# make handoff builds every key of HANDOFF_LEVELS, make handoff-KEY one key
# and make handoff-RELEASE the keys of one release.
HANDOFF_KEYS := rcf_slice beckum_rcf beckum_rcf_1_1 rcf_slice_2_0 beckum_rcf_2_0 rcf_slice_2_1 beckum_rcf_2_1 rcf_slice_2_2 beckum_rcf_2_2 \
    rcf_slice_1k beckum_rcf_1k
HANDOFF_LEVELS ?= $(HANDOFF_KEYS)
HANDOFF_TOP_beckum_rcf_1_1 := beckum_rcf
HANDOFF_TOP_rcf_slice_2_0 := rcf_slice
HANDOFF_TOP_beckum_rcf_2_0 := beckum_rcf
HANDOFF_TOP_rcf_slice_2_1 := rcf_slice
HANDOFF_TOP_beckum_rcf_2_1 := beckum_rcf
HANDOFF_TOP_rcf_slice_2_2 := rcf_slice
HANDOFF_TOP_beckum_rcf_2_2 := beckum_rcf
HANDOFF_TOP_rcf_slice_1k := rcf_slice
HANDOFF_TOP_beckum_rcf_1k := beckum_rcf
HANDOFF_RELEASED_beckum_rcf_1_1 := beckum_rcf
HANDOFF_SDC_rcf_slice_2_0 := rcf_slice_2_0
HANDOFF_SDC_beckum_rcf_2_0 := beckum_rcf_2_0
HANDOFF_SDC_rcf_slice_2_1 := rcf_slice_2_1
HANDOFF_SDC_beckum_rcf_2_1 := beckum_rcf_2_1
HANDOFF_SDC_rcf_slice_2_2 := rcf_slice_2_2
HANDOFF_SDC_beckum_rcf_2_2 := beckum_rcf_2_2
HANDOFF_SDC_rcf_slice_1k := rcf_slice_1k
HANDOFF_SDC_beckum_rcf_1k := beckum_rcf_1k
handoff_top = $(or $(HANDOFF_TOP_$(1)),$(1))
handoff_sdc = $(or $(HANDOFF_SDC_$(1)),$(call handoff_top,$(1)))

# The ECO leaves no database of the router, so its views are written from
# its routed DEF. The 2.0 and 2.1 levels repair hold once more after the
# router, so theirs are written from their final DEF too, and so are the
# 2.2 levels' after their change, and the 1K levels', which repair hold
# after the router as 2.1 does.
HANDOFF_FROM_DEF := beckum_rcf_1_1 rcf_slice_2_0 beckum_rcf_2_0 rcf_slice_2_1 beckum_rcf_2_1 rcf_slice_2_2 beckum_rcf_2_2 rcf_slice_1k beckum_rcf_1k

# The top is timed with the slice's views from its own layout, as in the
# sign-off. CORNER in a library name stands for each corner in turn.
HANDOFF_BLOCK_VIEWS_rcf_slice :=
HANDOFF_BLOCK_VIEWS_beckum_rcf := build/rcf_slice/rcf_slice.lef $(foreach corner,$(HANDOFF_CORNERS),build/rcf_slice/rcf_slice_$(corner).lib)
HANDOFF_BLOCK_LIBS_rcf_slice :=
HANDOFF_BLOCK_LIBS_beckum_rcf := build/rcf_slice/rcf_slice_CORNER.lib
HANDOFF_BLOCK_VIEWS_beckum_rcf_1_1 := $(HANDOFF_BLOCK_VIEWS_beckum_rcf)
HANDOFF_BLOCK_LIBS_beckum_rcf_1_1 := $(HANDOFF_BLOCK_LIBS_beckum_rcf)
HANDOFF_BLOCK_VIEWS_rcf_slice_2_0 :=
HANDOFF_BLOCK_LIBS_rcf_slice_2_0 :=
HANDOFF_BLOCK_VIEWS_beckum_rcf_2_0 := build/rcf_slice_2_0/rcf_slice.lef $(foreach corner,$(HANDOFF_CORNERS),build/rcf_slice_2_0/rcf_slice_$(corner).lib)
HANDOFF_BLOCK_LIBS_beckum_rcf_2_0 := build/rcf_slice_2_0/rcf_slice_CORNER.lib
HANDOFF_BLOCK_VIEWS_rcf_slice_2_1 :=
HANDOFF_BLOCK_LIBS_rcf_slice_2_1 :=
HANDOFF_BLOCK_VIEWS_beckum_rcf_2_1 := build/rcf_slice_2_1/rcf_slice.lef $(foreach corner,$(HANDOFF_CORNERS),build/rcf_slice_2_1/rcf_slice_$(corner).lib)
HANDOFF_BLOCK_LIBS_beckum_rcf_2_1 := build/rcf_slice_2_1/rcf_slice_CORNER.lib
HANDOFF_BLOCK_VIEWS_rcf_slice_2_2 :=
HANDOFF_BLOCK_LIBS_rcf_slice_2_2 :=
HANDOFF_BLOCK_VIEWS_beckum_rcf_2_2 := build/rcf_slice_2_2/rcf_slice.lef $(foreach corner,$(HANDOFF_CORNERS),build/rcf_slice_2_2/rcf_slice_$(corner).lib)
HANDOFF_BLOCK_LIBS_beckum_rcf_2_2 := build/rcf_slice_2_2/rcf_slice_CORNER.lib
HANDOFF_BLOCK_VIEWS_rcf_slice_1k :=
HANDOFF_BLOCK_LIBS_rcf_slice_1k :=
HANDOFF_BLOCK_VIEWS_beckum_rcf_1k := build/rcf_slice_1k/rcf_slice.lef $(foreach corner,$(HANDOFF_CORNERS),build/rcf_slice_1k/rcf_slice_$(corner).lib)
HANDOFF_BLOCK_LIBS_beckum_rcf_1k := build/rcf_slice_1k/rcf_slice_CORNER.lib

# The 2.1 settings source those of 2.0.
HANDOFF_SETTINGS_rcf_slice_2_1 := flow/rcf_slice_2_0/settings.tcl
HANDOFF_SETTINGS_beckum_rcf_2_1 := flow/beckum_rcf_2_0/settings.tcl

# The 2.2 settings source those of 2.1.
HANDOFF_SETTINGS_rcf_slice_2_2 := flow/rcf_slice_2_0/settings.tcl flow/rcf_slice_2_1/settings.tcl
HANDOFF_SETTINGS_beckum_rcf_2_2 := flow/beckum_rcf_2_0/settings.tcl flow/beckum_rcf_2_1/settings.tcl

# The 1K settings source those of 2.1 too, and the 1K levels time their
# views with the 1024x32. The session scripts that do not read a level's
# settings take the SRAM from SRAM_MASTER.
HANDOFF_SETTINGS_rcf_slice_1k := flow/rcf_slice_2_0/settings.tcl flow/rcf_slice_2_1/settings.tcl
HANDOFF_SETTINGS_beckum_rcf_1k := flow/beckum_rcf_2_0/settings.tcl flow/beckum_rcf_2_1/settings.tcl
HANDOFF_SRAM_rcf_slice_1k := RM_IHPSG13_2P_1024x32_c2_bm_bist
HANDOFF_SRAM_beckum_rcf_1k := RM_IHPSG13_2P_1024x32_c2_bm_bist
handoff_sram_master = $(if $(HANDOFF_SRAM_$(1)),SRAM_MASTER=$(HANDOFF_SRAM_$(1)) )
handoff_sram_option = $(if $(HANDOFF_SRAM_$(1)),--sram $(HANDOFF_SRAM_$(1)) )

handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),build/$(1)/final_$(corner).spef)

# LAYOUT FILES
# Nothing here makes these, so they are kept as they are, whatever make
# takes them for.
.SECONDARY: $(foreach level,$(LEVELS),build/$(level)/final_pg.v build/$(level)/final.v build/$(level)/final.def \
    build/$(level)/final.gds build/$(level)/9_detail_route.odb $(call handoff_spefs,$(level)))
.SECONDARY: $(foreach key,$(HANDOFF_FROM_DEF),build/$(key)/final_pg.v build/$(key)/final.v build/$(key)/final.def \
    build/$(key)/final.gds $(call handoff_spefs,$(key)))

define handoff_files_rule
$(HANDOFF_WORK)/$(1)/files.done: build/$(1)/final.gds build/$(1)/final.v build/$(1)/final_pg.v $(call handoff_spefs,$(1)) flow/$(2)/pins.txt
	mkdir -p $$(@D) $(HANDOFF)/$(1)
	cp build/$(1)/final.gds $(HANDOFF)/$(1)/$(2).gds
	cp build/$(1)/final.v $(HANDOFF)/$(1)/$(2).v
	cp build/$(1)/final_pg.v $(HANDOFF)/$(1)/$(2)_pg.v
	$(foreach corner,$(HANDOFF_CORNERS),cp build/$(1)/final_$(corner).spef $(HANDOFF)/$(1)/$(2)_$(corner).spef;)
	cp flow/$(2)/pins.txt $(HANDOFF)/$(1)/$(2)_pins.txt
	touch $$@

$(HANDOFF_CHECKS)/$(1)/gds.pass: $(HANDOFF_WORK)/$(1)/files.done build/$(1)/final.def scripts/gds_check.py
	mkdir -p $$(@D)
	$(PYTHON_EXE) scripts/gds_check.py --gds $(HANDOFF)/$(1)/$(2).gds --def build/$(1)/final.def --top $(2) --report $$(@D)/gds.txt
	touch $$@
endef
$(foreach key,$(HANDOFF_KEYS),$(eval $(call handoff_files_rule,$(key),$(call handoff_top,$(key)))))

# STANDALONE CONSTRAINTS
# The committed constraints are read on the routed netlist behind the
# built tree and written back with every budget as a number and a pin, one
# file for each mode and corner, since a budget may count from the mean
# clock arrival of its corner.
# A 2.0 key reads its own constraints and keeps the module's name.
define handoff_sdc_rule
$(HANDOFF)/$(1)/$(4)_$(2)_$(3).sdc: constraints/$(5)_$(2).sdc scripts/standalone_sdc.tcl build/$(1)/final.v \
    build/$(1)/final_$(3).spef $(HANDOFF_BLOCK_VIEWS_$(1))
	mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	$(call handoff_sram_master,$(1))LEVEL=$(5) DESIGN=$(4) MODE=$(2) CORNER=$(3) OUT=$$@ BUILD=build/$(1) BLOCK_LIBS="$(HANDOFF_BLOCK_LIBS_$(1))" \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/standalone_sdc.tcl > $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log; exit 1; }
	grep -q "^constraints of $(5) in mode $(2) at the $(3) corner written" $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log; exit 1; }

$(HANDOFF_CHECKS)/$(1)/sdc_$(2)_$(3).pass: $(HANDOFF)/$(1)/$(4)_$(2)_$(3).sdc scripts/sdc_check.py scripts/sdc_readback.tcl build/$(1)/final.v
	mkdir -p $$(@D)
	python3 scripts/sdc_check.py $(call handoff_sram_option,$(1))--sdc $$< --level $(4) --netlist build/$(1)/final.v \
	  $(if $(HANDOFF_BLOCK_LIBS_$(1)),--block-lib $(subst CORNER,slow,$(HANDOFF_BLOCK_LIBS_$(1)))) --report $$(@D)/sdc_$(2)_$(3).txt
	touch $$@
endef
$(foreach key,$(HANDOFF_KEYS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(key),$(mode),$(corner),$(call handoff_top,$(key)),$(call handoff_sdc,$(key)))))))

# TIMING MODELS AND ABSTRACT
# Each corner's model comes from that corner's functional constraints
# without the driving cells, which would count into every arc, and with
# scan_en free, so that the scan enable and the chains have arcs for shift
# mode too.
define handoff_view_sdc_rule
$(HANDOFF_WORK)/$(1)/views_$(2).sdc: $(HANDOFF)/$(1)/$(3)_func_$(2).sdc
	mkdir -p $$(@D)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis 0 \[get_ports {scan_en}\]' $$< > $$@
endef
$(foreach key,$(HANDOFF_KEYS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view_sdc_rule,$(key),$(corner),$(call handoff_top,$(key))))))

# A 2.0 key's settings take over the 1.0 level's.
define handoff_view_rule
$(HANDOFF)/$(1)/$(3)_$(2).lib $(if $(filter slow,$(2)),$(HANDOFF_WORK)/$(1)/abstract.lef) &: build/$(1)/9_detail_route.odb \
    build/$(1)/final_$(2).spef $(HANDOFF_WORK)/$(1)/views_$(2).sdc flow/views.tcl flow/open.tcl flow/settings.tcl flow/$(1)/settings.tcl \
    flow/$(3)/settings.tcl $(HANDOFF_BLOCK_VIEWS_$(1))
	mkdir -p $(HANDOFF)/$(1)
	LEVEL=$(1) CORNERS=$(2) SDC=$(HANDOFF_WORK)/$(1)/views_$(2).sdc LIBERTY=$(HANDOFF)/$(1)/$(3)_$(2).lib \
	  $(if $(filter slow,$(2)),ABSTRACT=$(HANDOFF_WORK)/$(1)/abstract.lef) THREADS=$(THREADS) \
	  $$(PNR) flow/views.tcl > $(HANDOFF_WORK)/$(1)/views_$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/views_$(2).log; exit 1; }
endef
$(foreach level,$(filter-out $(HANDOFF_FROM_DEF),$(HANDOFF_KEYS)),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_view_rule,$(level),$(corner),$(call handoff_top,$(level))))))

# The view script finds a level's database, settings and slice views by
# the level's name under build/. For a key written from its DEF, the DEF is
# read into a database of the router in a folder of the key's own, beside
# links to the slice's views and to the key's parasitics, and the view
# script runs there as it is. The 1.1 top is named there after its module,
# whose settings it keeps, and a 2.0 or 2.1 level after its key.
HANDOFF_LAYOUT_rcf_slice_2_0 := rcf_slice_2_0
HANDOFF_LAYOUT_beckum_rcf_2_0 := beckum_rcf_2_0
HANDOFF_LAYOUT_rcf_slice_2_1 := rcf_slice_2_1
HANDOFF_LAYOUT_beckum_rcf_2_1 := beckum_rcf_2_1
HANDOFF_LAYOUT_rcf_slice_2_2 := rcf_slice_2_2
HANDOFF_LAYOUT_beckum_rcf_2_2 := beckum_rcf_2_2
HANDOFF_LAYOUT_rcf_slice_1k := rcf_slice_1k
HANDOFF_LAYOUT_beckum_rcf_1k := beckum_rcf_1k
handoff_layout = $(or $(HANDOFF_LAYOUT_$(1)),$(call handoff_top,$(1)))

define handoff_database_rule
$(HANDOFF_WORK)/$(1)/layout/build/$(2)/9_detail_route.odb: build/$(1)/final.def $(call handoff_spefs,$(1)) scripts/handoff_database.tcl \
    flow/settings.tcl flow/$(2)/settings.tcl flow/$(3)/settings.tcl $(HANDOFF_SETTINGS_$(1)) $(HANDOFF_BLOCK_VIEWS_$(1))
	rm -rf $(HANDOFF_WORK)/$(1)/layout
	mkdir -p $$(@D)
	$(foreach folder,$(sort $(patsubst %/,%,$(dir $(HANDOFF_BLOCK_VIEWS_$(1))))),ln -s $(abspath $(folder)) $(HANDOFF_WORK)/$(1)/layout/$(folder);)
	$(foreach corner,$(HANDOFF_CORNERS),ln -s $(abspath build/$(1)/final_$(corner).spef) $$(@D)/final_$(corner).spef;)
	LEVEL=$(2) DEF=build/$(1)/final.def DATABASE=$$@ THREADS=$(THREADS) $$(PNR) scripts/handoff_database.tcl \
	  > $(HANDOFF_WORK)/$(1)/database.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/database.log; exit 1; }
endef
$(foreach key,$(HANDOFF_FROM_DEF),$(eval $(call handoff_database_rule,$(key),$(call handoff_layout,$(key)),$(call handoff_top,$(key)))))

define handoff_def_view_rule
$(HANDOFF)/$(1)/$(3)_$(2).lib $(if $(filter slow,$(2)),$(HANDOFF_WORK)/$(1)/abstract.lef) &: \
    $(HANDOFF_WORK)/$(1)/layout/build/$(4)/9_detail_route.odb $(HANDOFF_WORK)/$(1)/views_$(2).sdc flow/views.tcl flow/open.tcl \
    flow/settings.tcl flow/$(3)/settings.tcl flow/$(4)/settings.tcl $(HANDOFF_SETTINGS_$(1))
	mkdir -p $(HANDOFF)/$(1)
	cd $(HANDOFF_WORK)/$(1)/layout && LEVEL=$(4) CORNERS=$(2) SDC=$(abspath $(HANDOFF_WORK)/$(1)/views_$(2).sdc) \
	  LIBERTY=$(abspath $(HANDOFF)/$(1)/$(3)_$(2).lib) $(if $(filter slow,$(2)),ABSTRACT=$(abspath $(HANDOFF_WORK)/$(1)/abstract.lef)) \
	  THREADS=$(THREADS) $$(PNR) $(abspath flow/views.tcl) > $(abspath $(HANDOFF_WORK)/$(1)/views_$(2).log) 2>&1 \
	  || { tail -20 $(abspath $(HANDOFF_WORK)/$(1)/views_$(2).log); exit 1; }
endef
$(foreach key,$(HANDOFF_FROM_DEF),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_def_view_rule,$(key),$(corner),$(call handoff_top,$(key)),$(call handoff_layout,$(key))))))

# The abstract writer closes each layer over the die's bounding box, which
# the outline script cuts back to the die polygon.
define handoff_lef_rule
$(HANDOFF)/$(1)/$(2).lef: $(HANDOFF_WORK)/$(1)/abstract.lef build/$(1)/final.def flow/lef_outline.py
	cp $$< $$@
	python3 flow/lef_outline.py build/$(1)/final.def $$@

$(HANDOFF_CHECKS)/$(1)/lef.pass: $(HANDOFF)/$(1)/$(2).lef build/$(1)/final.def build/$(1)/final.v scripts/lef_check.py flow/lef_outline.py
	mkdir -p $$(@D)
	python3 scripts/lef_check.py --lef $$< --def build/$(1)/final.def --netlist build/$(1)/final.v --top $(2) --report $$(@D)/lef.txt
	touch $$@
endef
$(foreach key,$(HANDOFF_KEYS),$(eval $(call handoff_lef_rule,$(key),$(call handoff_top,$(key)))))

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
HANDOFF_BOUNDED_beckum_rcf_1_1 := $(HANDOFF_BOUNDED_beckum_rcf)
HANDOFF_BOUNDED_beckum_rcf_2_0 := $(HANDOFF_BOUNDED_beckum_rcf)
HANDOFF_BOUNDED_beckum_rcf_2_1 := $(HANDOFF_BOUNDED_beckum_rcf)
HANDOFF_BOUNDED_beckum_rcf_2_2 := $(HANDOFF_BOUNDED_beckum_rcf)
HANDOFF_BOUNDED_beckum_rcf_1k := $(HANDOFF_BOUNDED_beckum_rcf)
TOP_CLOCK_PORTS := cclk c2clk rclk0 rclk1 hclk tclk

define view_check_recipe
mkdir -p $(@D)
$(10)SIDE=$(1) CORNER=$(2) OUT=$@ LIBS="$(3)" NETLISTS="$(4)" TOP=$(5) SPEF="$(6)" SDC=$(7) CLOCK_PORTS="$(8)" \
  BLOCKS="$(9)" BLOCK_CLOCKS="cclk rclk" $(PNR) scripts/view_check.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
! grep -i "not found\|matches nothing" $(basename $@).log
endef

# The slice's model is judged inside each routed top that it is handed off
# with: that of 1.0 for its own hand-off, and that of 1.1 again for the
# 1.1 hand-off, into the 1.1 key's folders. The 2.0, 2.1 and 2.2 slices
# are each judged inside their own release's top for their own hand-off. The
# flat top takes its own parasitics, then the slice's under each instance.
HANDOFF_SLICE_MODEL_beckum_rcf := $(HANDOFF_WORK)/rcf_slice/model $(HANDOFF_CHECKS)/rcf_slice/model rcf_slice_model
HANDOFF_SLICE_MODEL_beckum_rcf_1_1 := $(HANDOFF_WORK)/beckum_rcf_1_1/slice_model $(HANDOFF_CHECKS)/beckum_rcf_1_1/slice_model \
    beckum_rcf_1_1_slice_model
HANDOFF_SLICE_MODEL_beckum_rcf_2_0 := $(HANDOFF_WORK)/rcf_slice_2_0/model $(HANDOFF_CHECKS)/rcf_slice_2_0/model rcf_slice_2_0_model
HANDOFF_SLICE_MODEL_beckum_rcf_2_1 := $(HANDOFF_WORK)/rcf_slice_2_1/model $(HANDOFF_CHECKS)/rcf_slice_2_1/model rcf_slice_2_1_model
HANDOFF_SLICE_MODEL_beckum_rcf_2_2 := $(HANDOFF_WORK)/rcf_slice_2_2/model $(HANDOFF_CHECKS)/rcf_slice_2_2/model rcf_slice_2_2_model
HANDOFF_SLICE_MODEL_beckum_rcf_1k := $(HANDOFF_WORK)/rcf_slice_1k/model $(HANDOFF_CHECKS)/rcf_slice_1k/model rcf_slice_1k_model
HANDOFF_TOP_KEYS := beckum_rcf beckum_rcf_1_1 beckum_rcf_2_0 beckum_rcf_2_1 beckum_rcf_2_2 beckum_rcf_1k
HANDOFF_SLICE_KEY_beckum_rcf := rcf_slice
HANDOFF_SLICE_KEY_beckum_rcf_1_1 := rcf_slice
HANDOFF_SLICE_KEY_beckum_rcf_2_0 := rcf_slice_2_0
HANDOFF_SLICE_KEY_beckum_rcf_2_1 := rcf_slice_2_1
HANDOFF_SLICE_KEY_beckum_rcf_2_2 := rcf_slice_2_2
HANDOFF_SLICE_KEY_beckum_rcf_1k := rcf_slice_1k

handoff_flat_spefs = build/$(1)/final_$(2).spef $(foreach slice,$(HANDOFF_SLICES),$(slice) build/$(3)/final_$(2).spef)

define slice_check_rule
$(4)/$(2)_$(3)_hier.txt: $(HANDOFF)/$(6)/rcf_slice_$(3).lib build/$(1)/final.v \
    build/$(1)/final_$(3).spef $(HANDOFF)/$(1)/$(5)_$(2)_$(3).sdc scripts/view_check.tcl
	$$(call view_check_recipe,hier,$(3),$(HANDOFF)/$(6)/rcf_slice_$(3).lib,build/$(1)/final.v,$(5),build/$(1)/final_$(3).spef,$(HANDOFF)/$(1)/$(5)_$(2)_$(3).sdc,,$(HANDOFF_SLICES),$(call handoff_sram_master,$(1)))

$(4)/$(2)_$(3)_flat.txt: build/$(6)/final.v build/$(1)/final.v build/$(6)/final_$(3).spef \
    build/$(1)/final_$(3).spef $(HANDOFF)/$(1)/$(5)_$(2)_$(3).sdc scripts/view_check.tcl
	$$(call view_check_recipe,flat,$(3),,build/$(6)/final.v build/$(1)/final.v,$(5),$(call handoff_flat_spefs,$(1),$(3),$(6)),$(HANDOFF)/$(1)/$(5)_$(2)_$(3).sdc,,$(HANDOFF_SLICES),$(call handoff_sram_master,$(1)))
endef
$(foreach key,$(HANDOFF_TOP_KEYS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call slice_check_rule,$(key),$(mode),$(corner),$(word 1,$(HANDOFF_SLICE_MODEL_$(key))),$(call handoff_top,$(key)),$(HANDOFF_SLICE_KEY_$(key)))))))

define top_check_rule
$(HANDOFF_WORK)/$(1)/ports_$(2).sdc: $(HANDOFF)/$(1)/$(3)_func_$(2).sdc
	mkdir -p $$(@D)
	grep -v -e '^current_design' -e '^set_case_analysis 0 \[get_ports {scan_en}\]' $$< \
	  | sed 's/ -reference_pin \[get_pins {[^}]*}\]//' > $$@

$(HANDOFF_WORK)/$(1)/model/func_$(2)_model.txt: $(HANDOFF)/$(1)/$(3)_$(2).lib $(HANDOFF_WORK)/$(1)/model.v \
    $(HANDOFF_WORK)/$(1)/ports_$(2).sdc scripts/view_check.tcl
	$$(call view_check_recipe,model,$(2),$(HANDOFF)/$(1)/$(3)_$(2).lib,$(HANDOFF_WORK)/$(1)/model.v,$(3)_model,,$(HANDOFF_WORK)/$(1)/ports_$(2).sdc,$(TOP_CLOCK_PORTS),,$(call handoff_sram_master,$(1)))

$(HANDOFF_WORK)/$(1)/model/func_$(2)_layout.txt: build/$(4)/rcf_slice_$(2).lib build/$(1)/final.v \
    build/$(1)/final_$(2).spef $(HANDOFF_WORK)/$(1)/ports_$(2).sdc scripts/view_check.tcl
	$$(call view_check_recipe,layout,$(2),build/$(4)/rcf_slice_$(2).lib,build/$(1)/final.v,$(3),build/$(1)/final_$(2).spef,$(HANDOFF_WORK)/$(1)/ports_$(2).sdc,$(TOP_CLOCK_PORTS),,$(call handoff_sram_master,$(1)))
endef

define top_model_rule
$(HANDOFF_WORK)/$(1)/model.v: build/$(1)/final.v scripts/view_check.py
	mkdir -p $$(@D)
	python3 scripts/view_check.py wrapper --netlist $$< --top $(2) --out $$@

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_check_rule,$(1),$(corner),$(2),$(3))))
endef
$(foreach key,$(HANDOFF_TOP_KEYS),$(eval $(call top_model_rule,$(key),$(call handoff_top,$(key)),$(HANDOFF_SLICE_KEY_$(key)))))

model_cases = $(foreach mode,$(2),$(foreach corner,$(HANDOFF_CORNERS),\
  --case $(mode) $(corner) $(1)/$(mode)_$(corner)_$(3).txt $(1)/$(mode)_$(corner)_$(4).txt))
model_slacks = $(foreach mode,$(2),$(foreach corner,$(HANDOFF_CORNERS),$(foreach side,$(3),$(1)/$(mode)_$(corner)_$(side).txt)))

define slice_model_rule
$(2).pass: $(call model_slacks,$(1),$(HANDOFF_MODES),hier flat) scripts/view_check.py
	mkdir -p $$(@D)
	python3 scripts/view_check.py judge --name $(3) --tolerance $(HANDOFF_TOLERANCE) \
	  $(call model_cases,$(1),$(HANDOFF_MODES),hier,flat) --report $(2).txt
	touch $$@
endef
$(foreach key,$(HANDOFF_TOP_KEYS),$(eval $(call slice_model_rule,$(word 1,$(HANDOFF_SLICE_MODEL_$(key))),$(word 2,$(HANDOFF_SLICE_MODEL_$(key))),$(word 3,$(HANDOFF_SLICE_MODEL_$(key))))))

define top_judge_rule
$(HANDOFF_CHECKS)/$(1)/model.pass: $(call model_slacks,$(HANDOFF_WORK)/$(1)/model,func,model layout) scripts/view_check.py
	mkdir -p $$(@D)
	python3 scripts/view_check.py judge --name $(1)_model --tolerance $(HANDOFF_TOLERANCE) \
	  --bounded $(HANDOFF_BOUNDED_$(1)) $(call model_cases,$(HANDOFF_WORK)/$(1)/model,func,model,layout) --report $$(@D)/model.txt
	touch $$@
endef
$(foreach key,$(HANDOFF_TOP_KEYS),$(eval $(call top_judge_rule,$(key))))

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
HANDOFF_CLOCKS_beckum_rcf_1_1 := $(HANDOFF_CLOCKS_beckum_rcf)
HANDOFF_ARCLESS_beckum_rcf_1_1 := $(HANDOFF_ARCLESS_beckum_rcf)
HANDOFF_CLOCKS_rcf_slice_2_0 := $(HANDOFF_CLOCKS_rcf_slice)
HANDOFF_ARCLESS_rcf_slice_2_0 := $(HANDOFF_ARCLESS_rcf_slice)
HANDOFF_CLOCKS_beckum_rcf_2_0 := $(HANDOFF_CLOCKS_beckum_rcf)
HANDOFF_ARCLESS_beckum_rcf_2_0 := $(HANDOFF_ARCLESS_beckum_rcf)
HANDOFF_CLOCKS_rcf_slice_2_1 := $(HANDOFF_CLOCKS_rcf_slice)
HANDOFF_ARCLESS_rcf_slice_2_1 := $(HANDOFF_ARCLESS_rcf_slice)
HANDOFF_CLOCKS_beckum_rcf_2_1 := $(HANDOFF_CLOCKS_beckum_rcf)
HANDOFF_ARCLESS_beckum_rcf_2_1 := $(HANDOFF_ARCLESS_beckum_rcf)
HANDOFF_CLOCKS_rcf_slice_2_2 := $(HANDOFF_CLOCKS_rcf_slice)
HANDOFF_ARCLESS_rcf_slice_2_2 := $(HANDOFF_ARCLESS_rcf_slice)
HANDOFF_CLOCKS_beckum_rcf_2_2 := $(HANDOFF_CLOCKS_beckum_rcf)
HANDOFF_ARCLESS_beckum_rcf_2_2 := $(HANDOFF_ARCLESS_beckum_rcf)
HANDOFF_CLOCKS_rcf_slice_1k := $(HANDOFF_CLOCKS_rcf_slice)
HANDOFF_ARCLESS_rcf_slice_1k := $(HANDOFF_ARCLESS_rcf_slice)
HANDOFF_CLOCKS_beckum_rcf_1k := $(HANDOFF_CLOCKS_beckum_rcf)
HANDOFF_ARCLESS_beckum_rcf_1k := $(HANDOFF_ARCLESS_beckum_rcf)

define handoff_arcs_rule
$(HANDOFF_CHECKS)/$(1)/arcs.pass: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)_$(corner).lib) build/$(1)/final.v scripts/view_check.py
	mkdir -p $$(@D)
	python3 scripts/view_check.py arcs --name $(1)_arcs --liberty $$(filter %.lib,$$^) --netlist build/$(1)/final.v --top $(2) \
	  --clocks $(HANDOFF_CLOCKS_$(1)) --none $(HANDOFF_ARCLESS_$(1)) --setup-only $(HANDOFF_BOUNDED_$(1)) --report $$(@D)/arcs.txt
	touch $$@
endef
$(foreach key,$(HANDOFF_KEYS),$(eval $(call handoff_arcs_rule,$(key),$(call handoff_top,$(key)))))

# RELEASE 1.1 AGAINST 1.0
# The ECO must keep the top's boundary: every pin of the 1.0 abstract with
# its layers and shapes, and the outline. The slice is not rebuilt for 1.1,
# so its views are the files of the 1.0 hand-off in build/handoff/rcf_slice/.
# The check finds them equal to the slice layout under the 1.1 checks, the
# four slices where 1.0 placed them, and the slice in the 1.1 GDS equal to
# the slice's own GDS.
HANDOFF_SLICE_FILES := .gds .v _pg.v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef)

define handoff_release_rule
$(HANDOFF_CHECKS)/$(1)/release.pass: $(HANDOFF)/$(1)/$(2).lef $(HANDOFF)/$(3)/$(2).lef build/$(1)/final.def build/$(3)/final.def \
    $(HANDOFF_WORK)/$(1)/files.done $(HANDOFF_WORK)/rcf_slice/files.done flow/rcf_slice/pins.txt scripts/view_check.py scripts/lef_check.py
	mkdir -p $$(@D)
	$(PYTHON_EXE) scripts/view_check.py keep --name $(1)_keeps_$(3) --lef $(HANDOFF)/$(1)/$(2).lef --reference-lef $(HANDOFF)/$(3)/$(2).lef \
	  --block rcf_slice --def build/$(1)/final.def --reference-def build/$(3)/final.def \
	  --gds $(HANDOFF)/$(1)/$(2).gds --block-gds $(HANDOFF)/rcf_slice/rcf_slice.gds \
	  $(foreach suffix,$(HANDOFF_SLICE_FILES),--same $(HANDOFF)/rcf_slice/rcf_slice$(suffix) build/rcf_slice/final$(suffix)) \
	  --same $(HANDOFF)/rcf_slice/rcf_slice_pins.txt flow/rcf_slice/pins.txt --report $$(@D)/release.txt
	touch $$@
endef
$(foreach key,$(HANDOFF_KEYS),$(if $(HANDOFF_RELEASED_$(key)),\
  $(eval $(call handoff_release_rule,$(key),$(call handoff_top,$(key)),$(HANDOFF_RELEASED_$(key))))))

# RELEASES 2.0, 2.1 AND 2.2 AGAINST THE RELEASED LEVELS
# Each is a new layout behind the same boundary. The 2.0 top must keep the
# pins of the 1.1 top with their layers and shapes, its pin order and its
# outline, and the 2.0 slice those of the 1.0 slice. Each 2.1 level must
# keep those of its 2.0 level in the same way, and each 2.2 level those of
# its 2.1 level. Nothing inside is compared here, since 2.0 and 2.1 are
# placed and routed anew. The 2.2 layers are compared with 2.1's by the
# mask list of the 2.2 checks.
HANDOFF_KEEPS_rcf_slice_2_0 := rcf_slice
HANDOFF_KEEPS_beckum_rcf_2_0 := beckum_rcf_1_1
HANDOFF_KEEPS_rcf_slice_2_1 := rcf_slice_2_0
HANDOFF_KEEPS_beckum_rcf_2_1 := beckum_rcf_2_0
HANDOFF_KEEPS_rcf_slice_2_2 := rcf_slice_2_1
HANDOFF_KEEPS_beckum_rcf_2_2 := beckum_rcf_2_1

define handoff_keep_rule
$(HANDOFF_CHECKS)/$(1)/release.pass: $(HANDOFF)/$(1)/$(2).lef $(HANDOFF)/$(3)/$(2).lef $(HANDOFF_WORK)/$(1)/files.done \
    $(HANDOFF_WORK)/$(3)/files.done scripts/view_check.py
	mkdir -p $$(@D)
	python3 scripts/view_check.py keep --name $(1)_keeps_$(3) --lef $(HANDOFF)/$(1)/$(2).lef --reference-lef $(HANDOFF)/$(3)/$(2).lef \
	  --same $(HANDOFF)/$(1)/$(2)_pins.txt $(HANDOFF)/$(3)/$(2)_pins.txt --report $$(@D)/release.txt
	touch $$@
endef
$(foreach key,$(HANDOFF_KEYS),$(if $(HANDOFF_KEEPS_$(key)),\
  $(eval $(call handoff_keep_rule,$(key),$(call handoff_top,$(key)),$(HANDOFF_KEEPS_$(key))))))

# MODELS OF 2.2 AGAINST 2.1 AND OF THE 1K TOP AGAINST 2.2
# A change in metal moves the timing of the paths it touches, so each 2.2
# model is compared with its 2.1 model arc by arc at every port and corner.
# The comparison reports every change and fails only on a model that it
# cannot read or compare. The 1K top's model is compared with the 2.2
# top's in the same way, and it also fails on an arc of 2.2 that it lacks,
# since the 1K top replaces 2.2 behind the same ports.
HANDOFF_COMPARES_rcf_slice_2_2 := rcf_slice_2_1
HANDOFF_COMPARES_beckum_rcf_2_2 := beckum_rcf_2_1
HANDOFF_COMPARES_beckum_rcf_1k := beckum_rcf_2_2
HANDOFF_COMPARE_LABELS_rcf_slice_2_2 := 2.1 2.2
HANDOFF_COMPARE_LABELS_beckum_rcf_2_2 := 2.1 2.2
HANDOFF_COMPARE_LABELS_beckum_rcf_1k := 2.2 1K
HANDOFF_COMPARE_LOST_beckum_rcf_1k := --fail-lost

# The 2.2 models are read as they stand and not built here, because the
# other lane of a release run builds them beside the 1K lane. A missing
# model fails the comparison.
HANDOFF_COMPARE_AS_BUILT_beckum_rcf_1k := 1

define handoff_models_rule
$(HANDOFF_CHECKS)/$(1)/models.pass: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)_$(corner).lib \
    $(if $(HANDOFF_COMPARE_AS_BUILT_$(1)),,$(HANDOFF)/$(3)/$(2)_$(corner).lib)) \
    scripts/compare_models.py
	mkdir -p $$(@D)
	python3 scripts/compare_models.py --name $(1) --cell $(2) --labels $(HANDOFF_COMPARE_LABELS_$(1)) --corners $(HANDOFF_CORNERS) \
	  --reference '$(HANDOFF)/$(3)/$(2)_{corner}.lib' --model '$(HANDOFF)/$(1)/$(2)_{corner}.lib' \
	  $(if $(HANDOFF_COMPARE_LOST_$(1)),$(HANDOFF_COMPARE_LOST_$(1)) )--report $$(@D)/models.txt --tables $$(@D)/models.csv > $$(@D)/models.log 2>&1 || { tail -20 $$(@D)/models.log; exit 1; }
	tail -1 $$(@D)/models.txt
	touch $$@
endef
$(foreach key,$(HANDOFF_KEYS),$(if $(HANDOFF_COMPARES_$(key)),\
  $(eval $(call handoff_models_rule,$(key),$(call handoff_top,$(key)),$(HANDOFF_COMPARES_$(key))))))

# TARGETS
# A 1.1 hand-off needs the 1.0 top's abstract and the slice's views, and a
# hand-off of 2.0 or later the abstract and pin table of the level that it
# replaces, and for 2.2 its models, which make builds for them whatever
# HANDOFF_LEVELS holds. The 1K levels lie on outlines of their own and are
# not held to an earlier abstract.
HANDOFF_MORE_beckum_rcf_1_1 := $(HANDOFF_CHECKS)/beckum_rcf_1_1/slice_model.pass $(HANDOFF_CHECKS)/beckum_rcf_1_1/release.pass
HANDOFF_MORE_rcf_slice_2_0 := $(HANDOFF_CHECKS)/rcf_slice_2_0/release.pass
HANDOFF_MORE_beckum_rcf_2_0 := $(HANDOFF_CHECKS)/beckum_rcf_2_0/release.pass
HANDOFF_MORE_rcf_slice_2_1 := $(HANDOFF_CHECKS)/rcf_slice_2_1/release.pass
HANDOFF_MORE_beckum_rcf_2_1 := $(HANDOFF_CHECKS)/beckum_rcf_2_1/release.pass
HANDOFF_MORE_rcf_slice_2_2 := $(HANDOFF_CHECKS)/rcf_slice_2_2/release.pass $(HANDOFF_CHECKS)/rcf_slice_2_2/models.pass
HANDOFF_MORE_beckum_rcf_2_2 := $(HANDOFF_CHECKS)/beckum_rcf_2_2/release.pass $(HANDOFF_CHECKS)/beckum_rcf_2_2/models.pass
HANDOFF_MORE_beckum_rcf_1k := $(HANDOFF_CHECKS)/beckum_rcf_1k/models.pass

handoff_targets = $(HANDOFF_WORK)/$(1)/files.done $(HANDOFF)/$(1)/$(2).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/$(1)/sdc_$(mode)_$(corner).pass)) \
    $(HANDOFF_CHECKS)/$(1)/gds.pass $(HANDOFF_CHECKS)/$(1)/lef.pass $(HANDOFF_CHECKS)/$(1)/arcs.pass $(HANDOFF_CHECKS)/$(1)/model.pass \
    $(HANDOFF_MORE_$(1))

.PHONY: handoff handoff-1.0 handoff-1.1 handoff-2.0 handoff-2.1 handoff-2.2 handoff-1k $(addprefix handoff-,$(HANDOFF_KEYS))
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))
handoff-1.0: handoff-rcf_slice handoff-beckum_rcf
handoff-1.1: handoff-beckum_rcf_1_1
handoff-2.0: handoff-rcf_slice_2_0 handoff-beckum_rcf_2_0
handoff-2.1: handoff-rcf_slice_2_1 handoff-beckum_rcf_2_1
handoff-2.2: handoff-rcf_slice_2_2 handoff-beckum_rcf_2_2
handoff-1k: handoff-rcf_slice_1k handoff-beckum_rcf_1k
$(foreach key,$(HANDOFF_KEYS),$(eval handoff-$(key): $(call handoff_targets,$(key),$(call handoff_top,$(key)))))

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
