# STRICT ANTENNA DECK
# The kit's antenna deck counts a gate as protected when a diffusion joins
# its net on any layer, so a driver that only a higher metal reaches hides
# the lower metal from the rule. The strict copy counts a layer's area only
# while no diffusion joins the net up to that layer, and drops the diode
# allowance. It is written at run time from the kit's own deck, and the
# generation fails if any of its edits did not take. The copy keeps its
# date while its text is unchanged, so that a new make include does not
# start the long runs again.
ANTENNA := build/checks/antenna_strict
ANTENNA_LEVELS := rcf_slice beckum_rcf beckum_rcf_1_1 rcf_slice_2_0 beckum_rcf_2_0 rcf_slice_2_1 beckum_rcf_2_1 rcf_slice_2_2 \
    beckum_rcf_2_2
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK := $(ANTENNA)/antenna_strict.drc
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 3h

# The metal ratio is held to the kit's limit of 200, although up to 220 may
# stand with this deck, because the 1.1 layout is to be fixed at any net
# over the kit's limit. The deck lists a net from a quarter of the limit on,
# so that the report gives the worst ratios of a clean level too.
ANTENNA_METAL_BAR := 200
ANTENNA_REPORT_SHARE := 0.25

ANTENNA_TOP_rcf_slice := rcf_slice
ANTENNA_TOP_beckum_rcf := beckum_rcf
ANTENNA_TOP_beckum_rcf_1_1 := beckum_rcf
ANTENNA_TOP_rcf_slice_2_0 := rcf_slice
ANTENNA_TOP_beckum_rcf_2_0 := beckum_rcf
ANTENNA_TOP_rcf_slice_2_1 := rcf_slice
ANTENNA_TOP_beckum_rcf_2_1 := beckum_rcf
ANTENNA_TOP_rcf_slice_2_2 := rcf_slice
ANTENNA_TOP_beckum_rcf_2_2 := beckum_rcf

$(ANTENNA_DECK): $(ANTENNA_KIT_DECKS)/antenna.drc mk/antenna.mk
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" \
	  -e "s/>= #{ant_\([bd]\)_ratio})/>= #{ant_\1_ratio} * #{\$$report_share || 1})/" $< > $@.new
	test "$$(grep -c "put('has_diode', 0)" $@.new)" -eq 1
	test "$$(grep -c '{ "d" => diode, var =>' $@.new)" -eq 1
	test "$$(grep -c 'area(d) > 0.16 ? 0 : area(#{var})' $@.new)" -eq 1
	test "$$(grep -c "^script_dir = '$(ANTENNA_KIT_DECKS)'" $@.new)" -eq 1
	test "$$(grep -c '_ratio} \* #{$$report_share || 1})' $@.new)" -eq 2
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# RUN AND JUDGE
# A run on the top takes over half an hour. The report is written under a
# temporary name and kept only when the run ends cleanly in time. Its path
# is given in full, because the deck reads a relative one from the folder
# of the GDS, and that of a linked GDS lies in another tree.
$(ANTENNA)/%/antenna.lyrdb: build/%/final.gds $(ANTENNA_DECK)
	rm -f $@ $@.part
	mkdir -p $(@D)
	test -n "$(ANTENNA_TOP_$*)" || { echo "FAIL: no top cell for $*"; exit 1; }
	timeout --kill-after=5m $(ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $<) -rd topcell=$(ANTENNA_TOP_$*) \
	  -rd report=$(abspath $@.part) -rd threads=$(ANTENNA_THREADS) -rd report_share=$(ANTENNA_REPORT_SHARE) > $(@D)/klayout.log 2>&1 \
	  || { tail -20 $(@D)/klayout.log; echo "FAIL: strict antenna run on $* did not finish"; exit 1; }
	grep -q "gatpoly_drw has [1-9]" $(@D)/klayout.log || { echo "FAIL: no gate layer read from $<"; exit 1; }
	mv $@.part $@

$(ANTENNA)/%/pass: $(ANTENNA)/%/antenna.lyrdb scripts/antenna_ratios.py
	python3 scripts/antenna_ratios.py $< --metal-bar $(ANTENNA_METAL_BAR) --report $(@D)/report.txt
	touch $@

.PHONY: antenna-strict $(addprefix antenna-strict-,$(ANTENNA_LEVELS))
antenna-strict: $(foreach level,$(ANTENNA_LEVELS),$(ANTENNA)/$(level)/pass)
$(foreach level,$(ANTENNA_LEVELS),$(eval antenna-strict-$(level): $(ANTENNA)/$(level)/pass))

# BAD INPUTS
# The judge refuses a report with a net over the bar, and a report that
# is missing, as the project's other checks do in check-cases.
ANTENNA_CASES := build/checks/antenna-cases

.PHONY: antenna-cases
antenna-cases: CASES := $(ANTENNA_CASES)
antenna-cases:
	rm -rf $(ANTENNA_CASES)
	mkdir -p $(ANTENNA_CASES)
	$(call expect_failure,python3 scripts/antenna_ratios.py tests/cases/antenna_over_bar.lyrdb --metal-bar $(ANTENNA_METAL_BAR) \
	  --report $(ANTENNA_CASES)/antenna_over_bar.txt,antenna_over_bar,FAIL: Ant.b_Metal3 ratio 231.50 over 200)
	$(call expect_failure,python3 scripts/antenna_ratios.py $(ANTENNA_CASES)/missing.lyrdb --metal-bar $(ANTENNA_METAL_BAR) \
	  --report $(ANTENNA_CASES)/antenna_missing.txt,antenna_missing,FAIL: no report)

check-cases: antenna-cases
