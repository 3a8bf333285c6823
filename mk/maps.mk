# ROUTE AND DENSITY MAPS
# The elbow's congestion and placement density at the global route, drawn
# from the router's guides and the placed cells. The database is taken as
# it is, order-only, so that a map never rebuilds a layout.
MAP_LEVELS := beckum_rcf beckum_rcf_2_0
MAP_AREA := 2880 3096 4299 4109
MAP_LAYERS := --pitch Metal2 0.48 --pitch Metal3 0.42 --pitch Metal4 0.48 --pitch Metal5 0.42 --pitch TopMetal1 3.28 \
    $(foreach layer,Metal2 Metal3 Metal4 Metal5 TopMetal1,--adjust $(layer) 0.2)
MAP_BLOCK_LEFS_beckum_rcf := build/rcf_slice/rcf_slice.lef
MAP_BLOCK_LEFS_beckum_rcf_2_0 := build/rcf_slice_2_0/rcf_slice.lef
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef

define map_rules
build/$(1)/maps/guides.txt build/$(1)/maps/route.def &: flow/route_guides.tcl | build/$(1)/8_global_route.odb
	mkdir -p build/$(1)/maps
	DATABASE=build/$(1)/8_global_route.odb GUIDES=build/$(1)/maps/guides.txt DEF=build/$(1)/maps/route.def \
	  $$(PNR) flow/route_guides.tcl > build/$(1)/maps/guides.log 2>&1 || { tail -20 build/$(1)/maps/guides.log; exit 1; }

build/$(1)/maps/congestion.png build/$(1)/maps/congestion.txt &: build/$(1)/maps/guides.txt scripts/route_map.py
	python3 scripts/route_map.py $$< build/$(1)/maps/congestion.png --lef $(TECH_LEF) $(MAP_LAYERS) --area $(MAP_AREA) \
	  --report build/$(1)/maps/congestion.txt
	cat build/$(1)/maps/congestion.txt

build/$(1)/maps/density.png build/$(1)/maps/density.csv &: build/$(1)/maps/route.def flow/density_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$$< BLOCK_LEFS=$(MAP_BLOCK_LEFS_$(1)) WIDTH=800 AREA="$(MAP_AREA)" \
	  IMAGE=build/$(1)/maps/density.png TABLE=build/$(1)/maps/density.csv \
	  openroad -no_init -exit flow/density_picture.tcl > build/$(1)/maps/density.log 2>&1 || { tail -20 build/$(1)/maps/density.log; exit 1; }

runs/images/$(1)_congestion.png: build/$(1)/maps/congestion.png
	mkdir -p $$(@D)
	cp $$< $$@

runs/images/$(1)_density.png: build/$(1)/maps/density.png
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(MAP_LEVELS),$(eval $(call map_rules,$(level))))

.PHONY: maps
maps: $(foreach level,$(MAP_LEVELS),runs/images/$(level)_congestion.png runs/images/$(level)_density.png)

# DETOURS
# Routed length against the half perimeter of the elbow's nets, on each
# top's last routed database.
DETOUR_DATABASE_beckum_rcf := build/beckum_rcf/9_detail_route.odb
DETOUR_DATABASE_beckum_rcf_1_1 := build/beckum_rcf_1_1/6_timing.odb
DETOUR_DATABASE_beckum_rcf_2_0 := build/beckum_rcf_2_0/10_route_repair.odb

define detour_rule
build/$(1)/maps/detours.txt: scripts/route_detours.tcl | $(DETOUR_DATABASE_$(1))
	mkdir -p $$(@D)
	DATABASE=$(DETOUR_DATABASE_$(1)) AREA="$(MAP_AREA)" REPORT=$$@ $$(PNR) scripts/route_detours.tcl > build/$(1)/maps/detours.log 2>&1 \
	  || { tail -20 build/$(1)/maps/detours.log; exit 1; }
	head -5 $$@
endef
$(foreach level,beckum_rcf beckum_rcf_1_1 beckum_rcf_2_0,$(eval $(call detour_rule,$(level))))

.PHONY: detours
detours: $(foreach level,beckum_rcf beckum_rcf_1_1 beckum_rcf_2_0,build/$(level)/maps/detours.txt)
