SIZE_BUILD ?= $(CURDIR)/build/size
SIZE_UNITS = $(SIZE_BUILD)/results/ihp-sg13g2/roc_chip/units
SIZE_UNITS_REPORTS = $(SIZE_BUILD)/reports/ihp-sg13g2/roc_chip/units
SIZE_CASES = $(SIZE_BUILD)/cases

.PHONY: size-report size-report-cases size-buffers

# cells per unit
# a second synthesis keeps roc_core and its units as modules of their own,
# with the flow's script and settings otherwise unchanged, and its stat
# report is held against the flow's own flat synthesis
SIZE_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(SIZE_BUILD) FLOW_VARIANT=units NUM_CORES=$(NUM_CORES) \
    SYNTH_CANONICALIZE_TCL=$(CURDIR)/scripts/unit_size.tcl

size-report:
	$(MAKE) synth
	$(SIZE_ORFS) clean_synth
	$(SIZE_ORFS) $(SIZE_UNITS)/1_2_yosys.v
	python3 scripts/unit_size.py units --hier $(SIZE_UNITS_REPORTS)/synth_stat.txt \
	    --flat $(REPORTS)/synth_stat.txt > $(SIZE_BUILD)/units.txt || { cat $(SIZE_BUILD)/units.txt; exit 1; }
	cat $(SIZE_BUILD)/units.txt

# the report of the units on broken copies of the stat report, one without
# the packer and one with a count that is not a number, and the buffer count
# of a netlist that does not exist
size-report-cases: size-report
	rm -rf $(SIZE_CASES)
	mkdir -p $(SIZE_CASES)
	awk '/^=== / { skip = /packer/ } !skip' $(SIZE_UNITS_REPORTS)/synth_stat.txt > $(SIZE_CASES)/no_packer.txt
	! python3 scripts/unit_size.py units --hier $(SIZE_CASES)/no_packer.txt \
	    --flat $(REPORTS)/synth_stat.txt > $(SIZE_CASES)/no_packer.log
	grep -q '^unit_size: FAIL .*no count for u_packer$$' $(SIZE_CASES)/no_packer.log
	awk '!done && / sg13g2_o21ai_1$$/ { sub(/[0-9]+/, "many"); done = 1 } 1' \
	    $(SIZE_UNITS_REPORTS)/synth_stat.txt > $(SIZE_CASES)/garbled.txt
	! python3 scripts/unit_size.py units --hier $(SIZE_CASES)/garbled.txt \
	    --flat $(REPORTS)/synth_stat.txt > $(SIZE_CASES)/garbled.log
	grep -q "^unit_size: FAIL .*cannot parse 'many .*sg13g2_o21ai_1'$$" $(SIZE_CASES)/garbled.log
	! python3 scripts/unit_size.py buffers synthesis=$(SIZE_CASES)/none.v > $(SIZE_CASES)/none.log
	grep -q '^unit_size: FAIL .*none.v: No such file' $(SIZE_CASES)/none.log
	@echo "unit_size fails a missing unit, a garbled count and a missing netlist"

# buffers from synthesis to the final database
# every database is written out as a netlist, and each buffer is traced back
# through the buffers before it to the net that its tree serves
SIZE_STAGES = floorplan:$(RESULTS)/2_1_floorplan.odb global_placement:$(RESULTS)/3_3_place_gp.odb \
    placement_repair:$(RESULTS)/3_4_place_resized.odb \
    detailed_placement:$(RESULTS)/3_5_place_dp.odb final:$(ECO)/6_final.odb

size-buffers:
	rm -rf $(SIZE_BUILD)/stages
	mkdir -p $(SIZE_BUILD)/stages
	for stage in $(SIZE_STAGES); do \
	    name=$${stage%%:*}; \
	    printf 'read_db %s\nwrite_verilog %s\n' $${stage#*:} $(SIZE_BUILD)/stages/$$name.v > $(SIZE_BUILD)/stages/$$name.tcl; \
	    $(OPENROAD) -no_init -exit $(SIZE_BUILD)/stages/$$name.tcl > $(SIZE_BUILD)/stages/$$name.log 2>&1 || \
	        { tail -5 $(SIZE_BUILD)/stages/$$name.log; exit 1; }; \
	done
	python3 scripts/unit_size.py buffers synthesis=$(RESULTS)/1_2_yosys.v \
	    $(foreach stage,$(SIZE_STAGES),$(firstword $(subst :, ,$(stage)))=$(SIZE_BUILD)/stages/$(firstword $(subst :, ,$(stage))).v) \
	    > $(SIZE_BUILD)/buffers.txt || { cat $(SIZE_BUILD)/buffers.txt; exit 1; }
	cat $(SIZE_BUILD)/buffers.txt
