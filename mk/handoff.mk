# HAND-OFF VIEWS
# Each level's GDS, abstract, timing views, netlist, parasitics and
# constraints, gathered in build/handoff/LEVEL/. The timing views come from
# constraints without the driving cells, which would count into every arc.
HANDOFF := build/handoff
HANDOFF_CORNERS := slow typ fast

$(HANDOFF)/%/views.sdc: constraints/%_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/%/timing_slow.done: build/%/final.def build/%/final_slow.spef $(HANDOFF)/%/views.sdc flow/views.tcl flow/lef_outline.py
	LEVEL=$* CORNERS=slow SDC=$(HANDOFF)/$*/views.sdc VIEW_DIR=$(HANDOFF)/$* THREADS=$(THREADS) \
	  $(PNR) flow/views.tcl > $(HANDOFF)/$*/views_slow.log 2>&1 || { tail -20 $(HANDOFF)/$*/views_slow.log; exit 1; }
	python3 flow/lef_outline.py build/$*/final.def $(HANDOFF)/$*/$*.lef
	touch $@

$(HANDOFF)/%/timing_typ.done: build/%/final.def build/%/final_typ.spef $(HANDOFF)/%/views.sdc flow/views.tcl
	LEVEL=$* CORNERS=typ SDC=$(HANDOFF)/$*/views.sdc VIEW_DIR=$(HANDOFF)/$* THREADS=$(THREADS) \
	  $(PNR) flow/views.tcl > $(HANDOFF)/$*/views_typ.log 2>&1 || { tail -20 $(HANDOFF)/$*/views_typ.log; exit 1; }
	touch $@

$(HANDOFF)/%/timing_fast.done: build/%/final.def build/%/final_fast.spef $(HANDOFF)/%/views.sdc flow/views.tcl
	LEVEL=$* CORNERS=fast SDC=$(HANDOFF)/$*/views.sdc VIEW_DIR=$(HANDOFF)/$* THREADS=$(THREADS) \
	  $(PNR) flow/views.tcl > $(HANDOFF)/$*/views_fast.log 2>&1 || { tail -20 $(HANDOFF)/$*/views_fast.log; exit 1; }
	touch $@

$(HANDOFF)/%/files.done: build/%/final.gds build/%/final.v $(foreach corner,$(HANDOFF_CORNERS),build/%/final_$(corner).spef) \
    constraints/%_func.sdc constraints/%_shift.sdc flow/%/pins.txt
	@mkdir -p $(@D)
	cp build/$*/final.gds $(@D)/$*.gds
	cp build/$*/final.v $(@D)/$*.v
	$(foreach corner,$(HANDOFF_CORNERS),cp build/$*/final_$(corner).spef $(@D)/$*_$(corner).spef;)
	cp constraints/$*_func.sdc constraints/$*_shift.sdc $(@D)/
	cp flow/$*/pins.txt $(@D)/$*_pins.txt
	touch $@

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),$(foreach part,files timing_slow timing_typ timing_fast,$(HANDOFF)/$(level)/$(part).done))

# BITMAP PROOF
.PHONY: formal
formal: build/formal/rcf_bitmap.pass

build/formal/rcf_bitmap.pass: formal/rcf_bitmap.sby formal/rcf_bitmap_harness.sv formal/rcf_sram_2p_512x32.sv rtl/rcf_bitmap.sv rtl/rcf_slice_pkg.sv
	@mkdir -p $(@D)
	cd formal && sby -f --prefix ../build/formal/rcf_bitmap rcf_bitmap.sby prove broken reach > ../build/formal/rcf_bitmap.log 2>&1 \
	  || { tail -20 ../build/formal/rcf_bitmap.log; exit 1; }
	touch $@

# Sign-off reads the built layouts, so it builds them and their views first.
signoff: handoff
