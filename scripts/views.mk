VIEWS ?= $(CURDIR)/build/views
FINAL_ODB ?= $(HOTSPOT)/6_final.odb
FINAL_GDS ?= $(HOTSPOT)/6_final.gds
SIGNOFF_DIR ?= $(CURDIR)/build/signoff
# the maps that make ir-maps draws from this build's before and after runs
IR_MAP_DIR ?= $(HOTSPOTS)/maps

.PHONY: views views-build views-cases

VIEW_SESSION = $(OPENROAD) -no_init -threads 4 -exit
VIEW_MODES = func shift bist
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_SDC = func shift bist functional board
VIEW_RAILS = VDD VSS

# liberty of each corner
# the standard cells are timed with two revisions of their Liberty: the
# flow's copy (flow), which sign-off reads, and the kit's current files
# (kit), which the flow's repair reads and an integrator's tools will.
# The kit's fast sram view is characterized at -55 C, the nearest to the
# -40 C of the cells and pads.
VIEW_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEW_STDCELL = flow kit
STDCELL_LIB_DIR_flow = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
STDCELL_LIB_DIR_kit = $(VIEW_KIT)/sg13g2_stdcell/lib
VIEW_SRAMS = RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
VIEW_IO_slow_1p08V_125C = sg13g2_io_slow_1p08V_3p0V_125C
VIEW_IO_typ_1p20V_25C = sg13g2_io_typ_1p2V_3p3V_25C
VIEW_IO_fast_1p32V_m40C = sg13g2_io_fast_1p32V_3p6V_m40C
VIEW_SRAM_CORNER_slow_1p08V_125C = slow_1p08V_125C
VIEW_SRAM_CORNER_typ_1p20V_25C = typ_1p20V_25C
VIEW_SRAM_CORNER_fast_1p32V_m40C = fast_1p32V_m55C

# arguments: the standard-cell revision (flow or kit), the corner
view_libs = $(STDCELL_LIB_DIR_$(1))/sg13g2_stdcell_$(2).lib $(VIEW_KIT)/sg13g2_io/lib/$(VIEW_IO_$(2)).lib \
    $(VIEW_SRAMS:%=$(VIEW_KIT)/sg13g2_sram/lib/%_$(VIEW_SRAM_CORNER_$(2)).lib)

# extraction
# the flow's final report stage extracts with these rules, which hold a
# single model corner. Sign-off scales capacitance by 1.12 at the slow
# corner and by 0.88 at the fast one, and the views do the same.
VIEW_RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
VIEW_CAP_SCALE = slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88
view_spef = $(VIEWS)/spef/roc_chip_$(1)_openrcx.spef

# every file that must be there and not empty, beside the ir maps
VIEW_REPORTS = $(foreach stdcell,$(VIEW_STDCELL),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
    timing/$(stdcell)/$(mode)/$(corner))))
VIEW_FILES = INDEX.txt gds/roc_chip.gds netlist/roc_chip.v netlist/roc_chip_pg.v lef/roc_chip.lef \
    $(VIEW_CORNERS:%=spef/roc_chip_%_openrcx.spef) $(VIEW_CORNERS:%=lib/roc_chip_%.lib) \
    $(VIEW_SDC:%=sdc/constraints/%.sdc) \
    $(foreach reports,$(VIEW_REPORTS),$(foreach report,summary setup hold electrical,$(reports)/$(report).rpt)) \
    ir/ir_hotspots.rst ir/ir_hotspots_table.rst $(VIEW_RAILS:%=ir/%.voltage.csv) bist/bist_final.log

# arguments: the script, the log, the environment
define view_session
	$(3) $(VIEW_SESSION) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	! grep '^\[ERROR\|^Error' $(2)

endef

# arguments: the folder
define check_views
	( cd $(1) && missing=0; \
	  for view in $(VIEW_FILES); do \
	      test -s $$view || { echo "views: $$view is missing or empty"; missing=1; }; \
	  done; \
	  ls ir/ir_map_*.png > /dev/null 2>&1 || { echo "views: no ir map"; missing=1; }; \
	  for map in ir/ir_map_*.png; do \
	      test ! -e $$map -o -s $$map || { echo "views: $$map is empty"; missing=1; }; \
	  done; \
	  exit $$missing )
endef

# arguments: the standard-cell revision, the mode, the corner, the folder of its reports
define timing_session
	mkdir -p $(4)
	$(call view_session,scripts/views_timing.tcl,$(4)/sta.log,ROC_LIBS="$(call view_libs,$(1),$(3))" ROC_ODB=$(FINAL_ODB) \
	    ROC_SDC=constraints/$(2).sdc ROC_SPEF=$(call view_spef,$(3)) ROC_MODE=$(2) ROC_CORNER=$(3) ROC_REPORTS=$(4))
endef

# a summary holds every figure with a number, and each path report at
# least one path with its slack
# arguments: the folders of the reports
define check_timing
	( missing=0; \
	  for reports in $(1); do \
	      for figure in 'setup worst_slack_ns' 'setup tns_ns' 'setup violations' 'hold worst_slack_ns' 'hold tns_ns' \
	              'hold violations' 'max_slew violations' 'max_capacitance violations' 'max_fanout violations'; do \
	          grep -Eq "^$$figure -?[0-9]+(\.[0-9]+)?$$" $$reports/summary.rpt || \
	              { echo "views: $$reports/summary.rpt has no $$figure"; missing=1; }; \
	      done; \
	      for report in setup hold; do \
	          grep -q 'slack (\(MET\|VIOLATED\))' $$reports/$$report.rpt && ! grep -q 'No paths found' $$reports/$$report.rpt || \
	              { echo "views: $$reports/$$report.rpt has no path"; missing=1; }; \
	      done; \
	  done; \
	  exit $$missing )
endef

views: views-build
	$(file >$(VIEWS)/INDEX.txt,$(VIEW_INDEX))
	$(foreach stdcell,$(VIEW_STDCELL),$(foreach corner,$(VIEW_CORNERS),printf '\n%s\n' '$(stdcell) $(corner)' >> $(VIEWS)/INDEX.txt; \
	    printf '    %s\n' $(call view_libs,$(stdcell),$(corner)) >> $(VIEWS)/INDEX.txt;))
	printf '\n%s\n\n' 'Timing summary (ns, and counts of violating endpoints and pins)' >> $(VIEWS)/INDEX.txt
	printf '%-8s %-6s %-16s %8s %8s %5s %8s %8s %5s %5s %5s %5s\n' \
	    liberty mode corner setup TNS viol. hold TNS viol. slew cap fan. >> $(VIEWS)/INDEX.txt
	for reports in $(VIEW_REPORTS); do \
	    awk -v reports=$$reports '{ value[$$1 " " $$2] = $$3 } \
	        END { split(reports, part, "/"); \
	            printf "%-8s %-6s %-16s %8s %8s %5s %8s %8s %5s %5s %5s %5s\n", part[2], part[3], part[4], \
	                value["setup worst_slack_ns"], value["setup tns_ns"], value["setup violations"], \
	                value["hold worst_slack_ns"], value["hold tns_ns"], value["hold violations"], \
	                value["max_slew violations"], value["max_capacitance violations"], value["max_fanout violations"] }' \
	        $(VIEWS)/$$reports/summary.rpt >> $(VIEWS)/INDEX.txt; \
	done
	$(call check_views,$(VIEWS))
	@echo "views: every view is in $(VIEWS)"

# every view but the index
# make expands the recipe of views, and with it the index, only once this
# target has ended
views-build: bist-final
	rm -rf $(addprefix $(VIEWS)/,gds netlist spef sdc lef lib timing ir logs INDEX.txt)
	mkdir -p $(addprefix $(VIEWS)/,gds netlist spef sdc/constraints lef lib timing ir logs)

	cp $(FINAL_GDS) $(VIEWS)/gds/roc_chip.gds

	cp runs/ir_hotspots.rst $(VIEWS)/ir/
	test -s $(HOTSPOTS)/hotspots.rst || { echo "views: no $(HOTSPOTS)/hotspots.rst (make check-hotspots)"; exit 1; }
	cp $(HOTSPOTS)/hotspots.rst $(VIEWS)/ir/ir_hotspots_table.rst
	ls $(IR_MAP_DIR)/ir_map_*.png > /dev/null 2>&1 || { echo "views: no $(IR_MAP_DIR)/ir_map_*.png"; exit 1; }
	cp $(IR_MAP_DIR)/ir_map_*.png $(VIEWS)/ir/
	cp $(VIEW_RAILS:%=$(SIGNOFF_DIR)/ir/%.voltage.csv) $(VIEWS)/ir/

	$(call view_session,scripts/views_netlist.tcl,$(VIEWS)/logs/netlist.log,ROC_ODB=$(FINAL_ODB) \
	    ROC_NETLIST=$(VIEWS)/netlist/roc_chip.v ROC_NETLIST_PG=$(VIEWS)/netlist/roc_chip_pg.v)

	$(call view_session,scripts/views_spef.tcl,$(VIEWS)/logs/spef.log,ROC_ODB=$(FINAL_ODB) \
	    ROC_RCX_RULES=$(VIEW_RCX_RULES) ROC_CAP_SCALE="$(VIEW_CAP_SCALE)" ROC_SPEF_DIR=$(VIEWS)/spef)

	cp $(VIEW_SDC:%=constraints/%.sdc) $(VIEWS)/sdc/constraints/
	cd $(VIEWS)/sdc && for sourced in $$(sed -n 's/^source //p' constraints/*.sdc); do \
	    test -s $$sourced || { echo "views: $$sourced is sourced but not copied"; exit 1; }; \
	done

	$(call view_session,scripts/views_lef.tcl,$(VIEWS)/logs/lef.log,ROC_ODB=$(FINAL_ODB) ROC_LEF=$(VIEWS)/lef/roc_chip.lef)

	$(foreach corner,$(VIEW_CORNERS),$(call view_session,scripts/views_model.tcl,$(VIEWS)/logs/model_$(corner).log, \
	    ROC_LIBS="$(call view_libs,flow,$(corner))" ROC_ODB=$(FINAL_ODB) ROC_SDC=constraints/func.sdc \
	    ROC_SPEF=$(call view_spef,$(corner)) ROC_CORNER=$(corner) ROC_MODEL=$(VIEWS)/lib/roc_chip_$(corner).lib))

	$(foreach reports,$(VIEW_REPORTS),$(call timing_session,$(word 2,$(subst /, ,$(reports))),$(word 3,$(subst /, ,$(reports))),$(strip \
	    $(word 4,$(subst /, ,$(reports)))),$(VIEWS)/$(reports)))
	$(call check_timing,$(VIEW_REPORTS:%=$(VIEWS)/%))


# a view folder with one view emptied and one removed, and the timing
# reports of a mode without clocks, which must all fail
VIEW_CASES = $(CURDIR)/build/cases/views

views-cases:
	rm -rf $(VIEW_CASES)
	mkdir -p $(VIEW_CASES)/folder/ir $(VIEW_CASES)/timing
	cd $(VIEW_CASES)/folder && for view in $(VIEW_FILES) ir/ir_map_VDD.png; do \
	    mkdir -p $$(dirname $$view) && echo view > $$view; \
	done
	: > $(VIEW_CASES)/folder/netlist/roc_chip_pg.v
	rm $(VIEW_CASES)/folder/spef/roc_chip_typ_1p20V_25C_openrcx.spef
	! $(call check_views,$(VIEW_CASES)/folder) > $(VIEW_CASES)/check_views.log
	cat $(VIEW_CASES)/check_views.log
	test "$$(grep -c '^views: ' $(VIEW_CASES)/check_views.log)" = 2
	grep -q '^views: netlist/roc_chip_pg.v is missing or empty' $(VIEW_CASES)/check_views.log
	grep -q '^views: spef/roc_chip_typ_1p20V_25C_openrcx.spef is missing or empty' $(VIEW_CASES)/check_views.log

	echo 'set_load 5.0 [all_outputs]' > $(VIEW_CASES)/no_clocks.sdc
	$(call view_session,scripts/views_timing.tcl,$(VIEW_CASES)/timing/sta.log,ROC_LIBS="$(call view_libs,flow,typ_1p20V_25C)" \
	    ROC_ODB=$(FINAL_ODB) ROC_SDC=$(VIEW_CASES)/no_clocks.sdc ROC_SPEF=$(dir $(FINAL_ODB))6_final.spef \
	    ROC_MODE=none ROC_CORNER=typ_1p20V_25C ROC_REPORTS=$(VIEW_CASES)/timing)
	! $(call check_timing,$(VIEW_CASES)/timing) > $(VIEW_CASES)/check_timing.log
	cat $(VIEW_CASES)/check_timing.log
	grep -q 'summary.rpt has no setup worst_slack_ns' $(VIEW_CASES)/check_timing.log
	grep -q 'summary.rpt has no hold violations' $(VIEW_CASES)/check_timing.log
	grep -q 'setup.rpt has no path' $(VIEW_CASES)/check_timing.log
	grep -q 'hold.rpt has no path' $(VIEW_CASES)/check_timing.log
	@echo "views fails a folder with a missing and an empty view, and timing reports without a path"

# index
view_revision = $(shell sed -n 's/.*Revision: \([0-9.]*\).*/\1/p' $(1)/sg13g2_stdcell_typ_1p20V_25C.lib | head -1)

define VIEW_INDEX
Hand-off views of roc_chip

These views were written by make views from the final routed database
$(FINAL_ODB)
and its sealed and filled stream
$(FINAL_GDS)
with OpenROAD $(strip $(shell $(OPENROAD) -version 2>&1 | head -1)). Every OpenROAD session ran on 4 threads.

Extraction: OpenRCX (extract_parasitics) with the flow's IHP SG13G2 rules
$(VIEW_RCX_RULES),
which the flow's final report stage uses too. The kit gives one rule file
with a single model corner, so the typical SPEF is that extraction as it
stands, and the slow and fast SPEF are the same extraction with every
capacitance scaled by 1.12 and 0.88 (adjust_rc). Resistance is not
scaled. This is the scaling that sign-off applies.

Views

gds/roc_chip.gds
    copy of $(FINAL_GDS)

netlist/roc_chip.v
    write_verilog -remove_cells (bond pads, fillers, corner cells and supply pads)
    scripts/views_netlist.tcl, from $(FINAL_ODB)

netlist/roc_chip_pg.v
    write_verilog -include_pwr_gnd -remove_cells (bond pads, fillers and corner cells), in the same session

spef/roc_chip_CORNER_openrcx.spef (CORNER: $(VIEW_CORNERS))
    extract_parasitics -ext_model_file $(notdir $(VIEW_RCX_RULES)), then adjust_rc -cc_factor -gndc_factor and write_spef for each corner
    scripts/views_spef.tcl, from $(FINAL_ODB)

sdc/constraints/MODE.sdc (MODE: $(VIEW_MODES)), with functional.sdc and board.sdc that they source
    copies of constraints/
    They are read from sdc/ after set clock_tree_built 1, which propagates the clocks.

lef/roc_chip.lef
    write_abstract_lef -bloat_occupied_layers, after every signal port is pinned on its bond pad
    scripts/views_lef.tcl, from $(FINAL_ODB)
    The pins are the 70 um bond pads on TopMetal2. Every layer from Metal1 to TopMetal2 is obstructed inside the seal ring.

lib/roc_chip_CORNER.lib
    write_timing_model, one session per corner
    scripts/views_model.tcl, from the corner's Liberty below, $(FINAL_ODB),
    the corner's SPEF and constraints/func.sdc without the board's driving cell

timing/LIBERTY/MODE/CORNER/summary.rpt, setup.rpt, hold.rpt, electrical.rpt (LIBERTY: $(VIEW_STDCELL))
    worst slack, TNS and violating endpoints of setup and hold, report_checks -path_delay max and min
    (three paths of each path group), report_check_types -max_slew -max_capacitance -max_fanout -violators
    scripts/views_timing.tcl, one session per standard-cell revision, mode and corner, from the
    corner's Liberty below, $(FINAL_ODB), the corner's SPEF and constraints/MODE.sdc

ir/ir_hotspots.rst, ir/ir_hotspots_table.rst, ir/ir_map_*.png
    the hot-spot record (a copy of runs/ir_hotspots.rst), and this build's
    own spot table and maps: $(HOTSPOTS)/hotspots.rst, written by make
    check-hotspots, and $(IR_MAP_DIR)/ir_map_*.png, drawn by make ir-maps

ir/VDD.voltage.csv, ir/VSS.voltage.csv
    copies of sign-off's static drop results in $(SIGNOFF_DIR)/ir

bist/bist_final.log
    memory BIST through the downlink on the final netlist, written by make bist-final

Timing against sign-off

The timing reports and the Liberty models follow sign-off's analysis.
Each mode's SDC is read with clock_tree_built set, so every clock is
propagated. The analysis is on-chip variation with 5% derates, early and
late, on cells and nets, and recovery, removal and clock gating checks
are on. The parasitics are sign-off's extraction and scaling.

Each timing report is written twice, once with each revision of the
standard-cell Liberty. flow is the flow platform's copy in
$(STDCELL_LIB_DIR_flow) (revision $(call view_revision,$(STDCELL_LIB_DIR_flow))),
which sign-off reads, and the Liberty models above are written from it.
kit is the kit's current library in
$(STDCELL_LIB_DIR_kit) (revision $(call view_revision,$(STDCELL_LIB_DIR_kit))),
which the flow's repair reads. The kit's revision gives every pin a
capacitance range, whose upper end the timer takes on late paths and
whose lower end it takes on early ones, and its delay tables differ in the
last digits. The electrical counts are the timer's own, so the output pads' pins on the
board's 5 pF count as slew and capacitance violations, which sign-off
holds to the pads' table range instead, and fanout counts the antenna
diodes, which sign-off leaves out. Sign-off also judges pulse width,
clock slew, skew and port budgets, which these reports leave out.

Liberty of each corner
endef
