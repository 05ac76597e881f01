# antenna rule on the final stream, each diode and driver counted from the
# metal that joins it to the gate
# the kit's antenna deck counts a diode, or a driver's diffusion, on every
# layer once it joins the net anywhere, even through a higher metal than
# the one being judged, and its ratio limit with a diode is 20000. This
# check runs a copy of that deck, made here from the kit's own file, in
# which a layer's metal counts towards a gate's ratio unless a diode or
# driver already joins the gate on that layer, and in which every gate is
# held to the limit without a diode (200 for metal, 20 for vias). Sign-off
# runs the kit's deck as it is; this is the project's own check beside it.
ANTENNA = $(CURDIR)/build/antenna
KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS ?= $(HOTSPOT)/6_final.gds
ANTENNA_TOP ?= roc_chip
ANTENNA_THREADS ?= $(NUM_CORES)

.PHONY: antenna-deck check-antenna check-antenna-cases

# the deck is made anew on each run, and each of its four edits must have
# taken, or the copy would judge as leniently as the kit's deck
antenna-deck:
	mkdir -p $(ANTENNA)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $(KIT_DECKS)/antenna.drc > $(ANTENNA)/strict.drc
	test "$$(grep -c "put('has_diode', 0)" $(ANTENNA)/strict.drc)" = 1
	test "$$(grep -c '{ "d" => diode, var => ' $(ANTENNA)/strict.drc)" = 1
	test "$$(grep -c 'area(d) > 0.16 ? 0 : area(#{var}) / area' $(ANTENNA)/strict.drc)" = 1
	test "$$(grep -c "^script_dir = '$(KIT_DECKS)'" $(ANTENNA)/strict.drc)" = 1

# arguments: the deck, the stream, its top cell, the report's stem
define antenna_run
	klayout -b -r $(1) -rd input=$(2) -rd topcell=$(3) -rd report=$(4).lyrdb -rd threads=$(ANTENNA_THREADS) \
	    > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
endef

check-antenna: antenna-deck
	$(call antenna_run,$(ANTENNA)/strict.drc,$(ANTENNA_GDS),$(ANTENNA_TOP),$(ANTENNA)/chip)
	python3 scripts/antenna_report.py $(ANTENNA)/chip.lyrdb | tee $(ANTENNA)/chip.txt
	grep -q '^antenna: PASS' $(ANTENNA)/chip.txt

# two small layouts from tests/cases/antenna_cases.py: the gate whose diode
# joins it on metal2 passes, and the gate whose diode joins it only through
# metal3 fails from metal2 up with a ratio of 500.8, which the kit's own
# deck passes
check-antenna-cases: antenna-deck
	rm -rf $(ANTENNA)/cases
	mkdir -p $(ANTENNA)/cases
	klayout -zz -r tests/cases/antenna_cases.py -rd output_dir=$(ANTENNA)/cases > $(ANTENNA)/cases/layouts.log 2>&1 || \
	    { cat $(ANTENNA)/cases/layouts.log; exit 1; }
	$(call antenna_run,$(ANTENNA)/strict.drc,$(ANTENNA)/cases/antenna_joined.gds,antenna_case,$(ANTENNA)/cases/joined)
	python3 scripts/antenna_report.py $(ANTENNA)/cases/joined.lyrdb > $(ANTENNA)/cases/joined.txt
	grep -q '^antenna: PASS' $(ANTENNA)/cases/joined.txt
	$(call antenna_run,$(ANTENNA)/strict.drc,$(ANTENNA)/cases/antenna_late.gds,antenna_case,$(ANTENNA)/cases/late)
	! python3 scripts/antenna_report.py $(ANTENNA)/cases/late.lyrdb > $(ANTENNA)/cases/late.txt
	cat $(ANTENNA)/cases/late.txt
	grep -q '^antenna: gate in antenna_case .*: first Ant.b_Metal2 ratio 500.8$$' $(ANTENNA)/cases/late.txt
	grep -q '^antenna: FAIL .* 6 markers on 1 gates$$' $(ANTENNA)/cases/late.txt
	$(call antenna_run,$(KIT_DECKS)/antenna.drc,$(ANTENNA)/cases/antenna_late.gds,antenna_case,$(ANTENNA)/cases/late_kit)
	python3 scripts/antenna_report.py $(ANTENNA)/cases/late_kit.lyrdb > $(ANTENNA)/cases/late_kit.txt
	grep -q '^antenna: PASS' $(ANTENNA)/cases/late_kit.txt
	@echo "the antenna check passes the diode joined on metal2 and fails the one joined through metal3, which the kit's deck passes"
