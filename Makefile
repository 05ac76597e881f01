FLOW_HOME ?= /opt/orfs/flow
# the flow's thread count, pinned: the results in runs/ are from 8 threads
NUM_CORES ?= 8
FLOW_VARIANT ?= base
OPENROAD ?= openroad

BUILD = $(CURDIR)/build/flow
RESULTS = $(BUILD)/results/ihp-sg13g2/roc_chip/$(FLOW_VARIANT)
LOGS = $(BUILD)/logs/ihp-sg13g2/roc_chip/$(FLOW_VARIANT)
REPORTS = $(BUILD)/reports/ihp-sg13g2/roc_chip/$(FLOW_VARIANT)
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(BUILD) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
SLOW_LIBS = $(shell $(ORFS) -s print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')
MODES = func shift bist

# flow stages
# a stage runs its own recipe (synth-stage for synth) only when the stamp
# of its inputs differs from the one recorded in build/flow/stamps after
# its last run. A stage kept has its results dated ahead of every source,
# so that the flow's date rules do not run it again. The check exits with
# 0 to keep the stage and 3 to run it; any other status stops make.
STAGES = synth floorplan place cts grt route gds post-route eco ir-before hotspot
STAGE_STAMP = python3 scripts/stage_stamp.py --build $(BUILD) --variant $(FLOW_VARIANT) --ir-before $(IR_BEFORE_RUN) \
    --makefile Makefile $(addprefix --makefile ,$(wildcard scripts/*.mk)) \
    --set NUM_CORES=$(NUM_CORES) --set FLOW_HOME=$(FLOW_HOME) --set PDK_ROOT=$(PDK_ROOT) \
    --set FLOW_VARIANT=$(FLOW_VARIANT) --set OPENROAD=$(OPENROAD) \
    $(if $(findstring n,$(firstword -$(MAKEFLAGS))),--dry-run)

.PHONY: ci bench early signoff release check-place check-place-cases check-floorplan check-clock-tree layout-picture \
    stage-status stage-forget stage-stamp-cases $(STAGES) $(STAGES:%=%-stage)

$(STAGES):
	@$(STAGE_STAMP) check $@; status=$$?; \
	    if [ $$status = 3 ]; then $(MAKE) $@-stage; elif [ $$status != 0 ]; then exit $$status; fi
	@$(STAGE_STAMP) record $@

stage-status:
	@$(STAGE_STAMP) status

# the records of a stage and of every stage after it, or all of them
stage-forget:
	@$(STAGE_STAMP) forget $(STAGE)

# the keep or redo of every stage on a fake build tree, after a new thread
# count, a changed file, a missing result, damaged records, another flow
# variant, a source dated in the future and settings from make
stage-stamp-cases:
	tests/cases/stage_stamp_cases.sh $(BUILD)/cases/stage_stamp

# cell count, with and without the buffers that synthesis leaves and the
# floorplan stage removes
synth-stage:
	$(ORFS) synth
	awk '$$NF ~ /^sg13g2_/ || $$NF ~ /^RM_IHPSG13_/ { \
	        if ($$NF ~ /^sg13g2_IOPad/) pads += $$1; \
	        else if ($$NF ~ /^RM_IHPSG13_/) srams += $$1; \
	        else { cells += $$1; if ($$NF ~ /^sg13g2_buf_/) buffers += $$1 } } \
	    END { printf "synthesis: %d standard cells, %d of them buffers, %d without buffers; %d srams, %d pads\n", \
	        cells, buffers, cells - buffers, srams, pads }' $(REPORTS)/synth_stat.txt | tee $(REPORTS)/synth_count.txt

floorplan-stage:
	$(ORFS) floorplan

# global placement, held to its constraints, macros and supplies
place-stage:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(MAKE) check-place

check-place:
	ROC_LIBS="$(SLOW_LIBS)" ROC_ODB=$(RESULTS)/3_3_place_gp.odb ROC_SDC=constraints/flow.sdc ROC_FULL=1 \
	    $(OPENROAD) -no_init -exit flow/check_place.tcl > $(LOGS)/check_place_flow.log 2>&1 || \
	    { tail -20 $(LOGS)/check_place_flow.log; exit 1; }
	for mode in $(MODES); do \
	    ROC_LIBS="$(SLOW_LIBS)" ROC_ODB=$(RESULTS)/3_3_place_gp.odb ROC_SDC=constraints/$$mode.sdc ROC_FULL=0 \
	        $(OPENROAD) -no_init -exit flow/check_place.tcl > $(LOGS)/check_place_$$mode.log 2>&1 || \
	        { tail -20 $(LOGS)/check_place_$$mode.log; exit 1; }; \
	done
	@echo "placement checks passed"

# the placement checks on a broken copy with broken constraints, where a
# name that matches nothing, unconstrained endpoints, an illegal macro and
# an unconnected supply pin must all be reported
check-place-cases:
	mkdir -p $(BUILD)/cases
	ROC_ODB=$(RESULTS)/3_3_place_gp.odb ROC_BAD_ODB=$(BUILD)/cases/place_bad.odb \
	    $(OPENROAD) -no_init -exit tests/cases/place_bad.tcl > $(BUILD)/cases/place_bad.log 2>&1
	! ROC_LIBS="$(SLOW_LIBS)" ROC_ODB=$(BUILD)/cases/place_bad.odb ROC_SDC=tests/cases/place_bad.sdc ROC_FULL=1 \
	    $(OPENROAD) -no_init -exit flow/check_place.tcl > $(BUILD)/cases/check_place_bad.log 2>&1
	grep -q 'FLW-0030.*no_such_cell' $(BUILD)/cases/check_place_bad.log
	grep -q 'FLW-0030.*unconstrained endpoint' $(BUILD)/cases/check_place_bad.log
	grep -q 'FLW-0030.*u_bank0.u_macro is in R90' $(BUILD)/cases/check_place_bad.log
	grep -q 'FLW-0030.*divider_q.*/VSS is unconnected' $(BUILD)/cases/check_place_bad.log
	@echo "check_place fails the broken copy on all four counts"

# floorplan and scan targets on the placed design, and once on a broken
# copy with the wrong top routing layer, where every fault must be reported
PLACED = $(RESULTS)/3_3_place_gp.odb
BROKEN = $(BUILD)/cases/floorplan_bad.odb
MAX_ROUTING_LAYER = $(shell $(ORFS) -s print-MAX_ROUTING_LAYER | sed 's/^MAX_ROUTING_LAYER: //')

check-floorplan:
	ROC_ODB=$(PLACED) ROC_MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	mkdir -p $(dir $(BROKEN))
	ROC_ODB=$(PLACED) ROC_BAD_ODB=$(BROKEN) $(OPENROAD) -no_init -exit tests/cases/floorplan_bad.tcl > $(BUILD)/cases/floorplan_bad.log 2>&1
	! ROC_ODB=$(BROKEN) ROC_MAX_ROUTING_LAYER=TopMetal1 \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/cases/check_floorplan_bad.log 2>&1
	grep '^FAIL' $(BUILD)/cases/check_floorplan_bad.log
	grep -q '^FAIL MAX_ROUTING_LAYER is TopMetal1' $(BUILD)/cases/check_floorplan_bad.log
	grep -q '^FAIL port dl_data\[0\] has a pin on TopMetal2' $(BUILD)/cases/check_floorplan_bad.log
	grep -q 'u_cand_row.*is in R180, not R0' $(BUILD)/cases/check_floorplan_bad.log
	grep -q 'u_cand_col.*has no keep-out' $(BUILD)/cases/check_floorplan_bad.log
	grep -q 'u_pad_hit_row_data_20 of hit_row_data\[20\] is on the east side' $(BUILD)/cases/check_floorplan_bad.log
	grep -q '^FAIL chain 3 ' $(BUILD)/cases/check_floorplan_bad.log
	@echo "check_floorplan passes the placed design and fails the broken copy"

# clock tree, then hold repair in sessions of one corner and one mode each
# the flow's own stages repair the slow corner alone. A session with both
# corners gives the generated and forwarded clocks latency from the wrong
# corner, and scan shift runs every domain on clk through other muxes.
HOLD = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold.tcl
CLOCK_TREE_CHECK = ROC_LIBS="$(SLOW_LIBS)" $(OPENROAD) -no_init -exit scripts/clock_tree.tcl

cts-stage:
	$(ORFS) $(RESULTS)/4_1_cts.odb
	$(MAKE) $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/4_1_cts.odb
	ROC_ODB=$(RESULTS)/4_1_cts.odb ROC_ODB_OUT=$(RESULTS)/4_2_cts_hold_fast.odb ROC_CORNER=fast \
	    ROC_SDC=constraints/flow.sdc $(HOLD) RUN_LOG_NAME_STEM=4_2_cts_hold_fast
	ROC_ODB=$(RESULTS)/4_2_cts_hold_fast.odb ROC_ODB_OUT=$(RESULTS)/4_3_cts_hold_shift_slow.odb ROC_CORNER=slow \
	    ROC_SDC=constraints/shift.sdc $(HOLD) RUN_LOG_NAME_STEM=4_3_cts_hold_shift_slow
	ROC_ODB=$(RESULTS)/4_3_cts_hold_shift_slow.odb ROC_ODB_OUT=$(RESULTS)/4_4_cts_hold_shift_fast.odb ROC_CORNER=fast \
	    ROC_SDC=constraints/shift.sdc $(HOLD) RUN_LOG_NAME_STEM=4_4_cts_hold_shift_fast
	cp $(RESULTS)/4_4_cts_hold_shift_fast.odb $@

# clock insertion and skew against the specification's limits, on the
# routed database with its extracted parasitics, and once with the
# insertion limit set below the measured figure, which must fail
ROUTED = ROC_ODB=$(HOTSPOT)/6_final.odb ROC_SPEF=$(HOTSPOT)/6_final.spef

check-clock-tree:
	$(ROUTED) $(CLOCK_TREE_CHECK)
	mkdir -p $(BUILD)/cases
	! $(ROUTED) ROC_INSERTION_LIMIT=1.0 $(CLOCK_TREE_CHECK) > $(BUILD)/cases/clock_tree_bad.log 2>&1
	grep -q '^FAIL insertion .* is above 1.000' $(BUILD)/cases/clock_tree_bad.log
	@echo "clock_tree passes the routed tree and fails a limit below its insertion"

# global routing, then fast-corner and shift hold on the routed parasitics
# with incremental routing of the changed nets. The routed database keeps
# its name for the detailed router, and the slow corner's result is kept
# beside it.
grt: cts
grt-stage:
	$(ORFS) $(RESULTS)/5_1_grt.odb
	$(MAKE) $(RESULTS)/5_1_grt_held

$(RESULTS)/5_1_grt_held: $(RESULTS)/5_1_grt.odb
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_slow.odb
	ROC_ODB=$(RESULTS)/5_1_grt_slow.odb ROC_ODB_OUT=$(RESULTS)/5_1_grt_hold_fast.odb ROC_CORNER=fast \
	    ROC_SDC=constraints/flow.sdc $(HOLD) RUN_LOG_NAME_STEM=5_1_grt_hold_fast
	ROC_ODB=$(RESULTS)/5_1_grt_hold_fast.odb ROC_ODB_OUT=$(RESULTS)/5_1_grt_hold_shift_slow.odb ROC_CORNER=slow \
	    ROC_SDC=constraints/shift.sdc $(HOLD) RUN_LOG_NAME_STEM=5_1_grt_hold_shift_slow
	ROC_ODB=$(RESULTS)/5_1_grt_hold_shift_slow.odb ROC_ODB_OUT=$(RESULTS)/5_1_grt_hold_shift_fast.odb ROC_CORNER=fast \
	    ROC_SDC=constraints/shift.sdc $(HOLD) RUN_LOG_NAME_STEM=5_1_grt_hold_shift_fast
	cp $(RESULTS)/5_1_grt_hold_shift_fast.odb $(RESULTS)/5_1_grt.odb
	touch $@

route: grt
route-stage:
	$(ORFS) route

# stream, seal ring and chip fill
# the kit's seal ring script frames the chip and its metal fill fills every
# metal inside the seal ring. The project's own fill then adds active and
# gate poly outside every cell, and finer metal fill between the wires.
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS = $(KIT_KLAYOUT)/tech/scripts
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz
DIE_SIZE = $(shell $(ORFS) -s print-DIE_AREA | awk '{print $$4}')

define seal_and_fill
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
	    -rd input=$(1)/6_1_merged.gds -rd output=$(1)/6_2_sealed.gds > $(2)/6_2_sealed.log 2>&1
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd output_file=$(1)/6_3_metal_fill.gds \
	    $(1)/6_2_sealed.gds > $(2)/6_3_metal_fill.log 2>&1
	klayout -zz -r flow/chip_fill.py -rd input_file=$(1)/6_3_metal_fill.gds \
	    -rd output_file=$(1)/6_final.gds > $(2)/6_4_chip_fill.log 2>&1
	cat $(2)/6_4_chip_fill.log
endef

# the flow's own stream of the routed chip; the seal ring and the chip fill
# are added to the final variant's stream alone, which sign-off reads
gds: route
gds-stage:
	$(ORFS) finish

# post-route repair
# slew, capacitance, setup and hold are repaired once more on the flow's
# extracted parasitics, with scan shift hold from a session of its own, and
# the changed nets are routed again. The result is the final report and
# stream of a flow variant of its own, which the ECO below starts from.
REPAIRED_VARIANT = post_route
REPAIRED = $(BUILD)/results/ihp-sg13g2/roc_chip/$(REPAIRED_VARIANT)
REPAIRED_LOGS = $(BUILD)/logs/ihp-sg13g2/roc_chip/$(REPAIRED_VARIANT)
ORFS_REPAIRED = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(BUILD) FLOW_VARIANT=$(REPAIRED_VARIANT) NUM_CORES=$(NUM_CORES)
REPAIR_INPUTS = ROC_ODB=$(RESULTS)/6_final.odb ROC_SPEF=$(RESULTS)/6_final.spef ROC_PINS=$(REPAIRED)/shift_hold_pins.txt

post-route: gds
post-route-stage:
	mkdir -p $(REPAIRED) $(REPAIRED_LOGS)
	$(REPAIR_INPUTS) $(ORFS_REPAIRED) run RUN_SCRIPT=$(CURDIR)/flow/post_route_shift.tcl RUN_LOG_NAME_STEM=7_1_post_route_shift
	$(REPAIR_INPUTS) ROC_ODB_OUT=$(REPAIRED)/6_1_fill.odb $(ORFS_REPAIRED) run \
	    RUN_SCRIPT=$(CURDIR)/flow/post_route.tcl RUN_LOG_NAME_STEM=7_2_post_route
	cp $(RESULTS)/6_final.sdc $(REPAIRED)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(REPAIRED)/6_final.sdc
	$(ORFS_REPAIRED) do-6_report do-gds

# sram input drivers
# the buffers that leave an sram input over its slew limit on the extracted
# wires are swapped for the 8x size, with every other cell held, and their
# nets are routed again. The result is the variant that sign-off reads,
# with the seal ring and the chip fill.
ECO_VARIANT = eco
ECO = $(BUILD)/results/ihp-sg13g2/roc_chip/$(ECO_VARIANT)
ECO_LOGS = $(BUILD)/logs/ihp-sg13g2/roc_chip/$(ECO_VARIANT)
ORFS_ECO = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(BUILD) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES)

eco: post-route
eco-stage:
	mkdir -p $(ECO) $(ECO_LOGS)
	ROC_ODB=$(REPAIRED)/6_final.odb ROC_SPEF=$(REPAIRED)/6_final.spef ROC_ODB_OUT=$(ECO)/6_1_fill.odb \
	    $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=8_1_eco
	cp $(REPAIRED)/6_final.sdc $(ECO)/6_1_fill.sdc
	cp $(REPAIRED)/6_final.sdc $(ECO)/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds
	$(call seal_and_fill,$(ECO),$(ECO_LOGS))

# picture of the sealed chip for the README, without its fill
layout-picture:
	klayout -zz -r scripts/layout_picture.py -rd input_file=$(HOTSPOT)/6_2_sealed.gds -rd output_file=runs/layout.png

# sign-off command, by group
SIGNOFF = signoff run signoff/roc_chip.toml

# ir hot spots
# the sign-off command's power and drop analysis of the ECO stage's chip
# finds the hot spots. The stage adds straps and via stacks through them,
# spreads the clock buffers that mark them, routes the moved buffers' nets
# again and writes the variant that sign-off reads, sealed and filled.
HOTSPOT_VARIANT = hotspot
HOTSPOT = $(BUILD)/results/ihp-sg13g2/roc_chip/$(HOTSPOT_VARIANT)
HOTSPOT_LOGS = $(BUILD)/logs/ihp-sg13g2/roc_chip/$(HOTSPOT_VARIANT)
ORFS_HOTSPOT = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(BUILD) FLOW_VARIANT=$(HOTSPOT_VARIANT) NUM_CORES=$(NUM_CORES)
IR_BEFORE_RUN = $(CURDIR)/build/signoff-ir-before

ir-before: eco
ir-before-stage:
	$(SIGNOFF) -D stage=$(ECO_VARIANT) --only power,ir --out $(IR_BEFORE_RUN) > $(IR_BEFORE_RUN).log 2>&1 || \
	    { tail -20 $(IR_BEFORE_RUN).log; exit 1; }
	tail -3 $(IR_BEFORE_RUN).log

hotspot: ir-before
hotspot-stage:
	mkdir -p $(HOTSPOT) $(HOTSPOT_LOGS)
	ROC_ODB=$(ECO)/6_final.odb ROC_SPEF=$(ECO)/6_final.spef ROC_IR_BEFORE=$(IR_BEFORE_RUN)/ir \
	    ROC_ODB_OUT=$(HOTSPOT)/6_1_fill.odb \
	    $(ORFS_HOTSPOT) run RUN_SCRIPT=$(CURDIR)/flow/hotspot.tcl RUN_LOG_NAME_STEM=9_1_hotspot
	cp $(ECO)/6_final.sdc $(HOTSPOT)/6_1_fill.sdc
	cp $(ECO)/6_final.sdc $(HOTSPOT)/6_final.sdc
	$(ORFS_HOTSPOT) do-6_report do-gds
	$(call seal_and_fill,$(HOTSPOT),$(HOTSPOT_LOGS))

bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-bench

early: place
	$(SIGNOFF) --early $(PLACED) --out build/signoff-early

# the test command of continuous integration
ci: bench check-reset-x check-reset-x-cases stage-stamp-cases synth early check-place-cases check-floorplan check-scan-cases \
    check-antenna-cases

# the whole sign-off from a clean build, and the project's own checks on
# the final database. The command runs in the background while the checks
# that don't read its results run; those that do (the IR limit, the
# hot-spot comparison, the maps and the views) follow it. The command's
# verdict is kept, so that a failure of either fails the target.
FINAL = POWER_ODB=$(HOTSPOT)/6_final.odb POWER_SPEF=$(HOTSPOT)/6_final.spef SCAN_ODB=$(HOTSPOT)/6_final.odb

signoff: hotspot
	mkdir -p build
	{ $(SIGNOFF) --out build/signoff > build/signoff.log 2>&1; echo $$? > build/signoff.status; } & \
	$(MAKE) $(FINAL) check-reset-x check-reset-x-cases check-clock-tree check-scan check-scan-cases \
	    check-power check-power-cases check-hotspots-cases bist-final-cases check-antenna; checks=$$?; \
	wait; \
	tail -4 build/signoff.log; \
	test $$checks = 0
	$(MAKE) $(FINAL) check-ir check-ir-cases check-hotspots ir-maps views
	test "$$(cat build/signoff.status)" = 0

# the release bars on the chip that make signoff builds, beside or after it
release:
	mkdir -p build
	$(SIGNOFF) --release --out build/signoff-release > build/signoff-release.log 2>&1; \
	    echo $$? > build/signoff-release.status
	tail -4 build/signoff-release.log
	test "$$(cat build/signoff-release.status)" = 0

# the project's own checks, the hand-off views and the studies outside CI
include scripts/checks.mk
include scripts/hotspots.mk
include scripts/bist.mk
include scripts/bist_power.mk
include scripts/views.mk
include scripts/size.mk
include scripts/proof.mk
include scripts/link_stream.mk
include scripts/antenna.mk
