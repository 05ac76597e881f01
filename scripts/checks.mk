CHECKS = $(CURDIR)/build/checks
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
RTL_FILES = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
BENCH_FILES = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
SRAM_MODELS = $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
VERILATOR_BUILD = verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
SIM_TIMEOUT = 900

# databases under test
# the placed database by default. Sign-off passes the final ones, for
# example make check-power POWER_ODB=$(RESULTS)/6_final.odb POWER_SPEF=...
SCAN_ODB ?= $(RESULTS)/3_3_place_gp.odb
POWER_ODB ?= $(RESULTS)/3_3_place_gp.odb
POWER_SPEF ?=

.PHONY: check-scan check-scan-cases check-reset-x check-reset-x-cases power-activity check-power check-power-cases check-ir check-ir-cases

# cell models for Verilator
# standard cells and pads are written from their Liberty functions. The
# clock gates have none there and come from scripts/cell_models.v.
$(CHECKS)/cells.v:
	mkdir -p $(CHECKS)
	yosys -q -p "read_liberty -ignore_miss_func $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	    read_liberty -ignore_miss_func $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; \
	    write_verilog -noattr $@"

# scan shift
# arguments: the database, the folder for the run
define scan_shift
	ROC_ODB=$(1) ROC_NETLIST=$(2)/roc_chip.v $(OPENROAD) -no_init -exit scripts/sim_netlist.tcl \
	    > $(2)/netlist.log 2>&1 || { tail -5 $(2)/netlist.log; exit 1; }
	$(VERILATOR_BUILD) --top-module scan_shift_tb -o scan_shift --Mdir $(2)/obj scripts/scan_shift.sv \
	    $(2)/roc_chip.v $(CHECKS)/cells.v scripts/cell_models.v $(SRAM_MODELS) \
	    > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
	timeout $(SIM_TIMEOUT) $(2)/obj/scan_shift +chains=$(CHECKS)/scan/chains.txt > $(2)/scan_shift.log 2>&1 || \
	    { tail -20 $(2)/scan_shift.log; exit 1; }
	grep '^scan_shift:' $(2)/scan_shift.log
endef

check-scan: $(CHECKS)/cells.v
	mkdir -p $(CHECKS)/scan
	ROC_ODB=$(SCAN_ODB) ROC_CHAINS=$(CHECKS)/scan/chains.txt $(OPENROAD) -no_init -exit scripts/scan_shift.tcl \
	    > $(CHECKS)/scan/chains.log 2>&1 || { tail -20 $(CHECKS)/scan/chains.log; exit 1; }
	grep '^scan_shift:' $(CHECKS)/scan/chains.log
	$(call scan_shift,$(SCAN_ODB),$(CHECKS)/scan)
	grep -q '^scan_shift: PASS' $(CHECKS)/scan/scan_shift.log

# the broken copy keeps the good chain table, so that only the simulation
# can find its cut and its swapped links
check-scan-cases: check-scan
	rm -rf $(CHECKS)/cases/scan
	mkdir -p $(CHECKS)/cases/scan
	ROC_ODB=$(SCAN_ODB) ROC_BAD_ODB=$(CHECKS)/cases/scan/scan_bad.odb \
	    $(OPENROAD) -no_init -exit tests/cases/scan_shift_bad.tcl > $(CHECKS)/cases/scan/scan_bad.log 2>&1 || \
	    { tail -5 $(CHECKS)/cases/scan/scan_bad.log; exit 1; }
	$(call scan_shift,$(CHECKS)/cases/scan/scan_bad.odb,$(CHECKS)/cases/scan)
	grep -q '^scan_shift: FAIL' $(CHECKS)/cases/scan/scan_shift.log
	test "$$(grep -o 'chain [0-9]* first mismatch' $(CHECKS)/cases/scan/scan_shift.log | cut -d' ' -f2 | sort -n | xargs)" \
	    = "3 5 12"
	@echo "scan_shift fails the broken copy on chains 3, 5 and 12 alone"

# four-state reset
# arguments: the RTL files, the folder for the run
define reset_x
	ROC_RTL="$(1)" ROC_RTL_OUT=$(2)/roc_chip_rtl.v yosys -q -l $(2)/elaborate.log -c scripts/reset_x.tcl \
	    > /dev/null || { tail -20 $(2)/elaborate.log; exit 1; }
	iverilog -g2012 -o $(2)/reset_x.vvp -s reset_x_tb scripts/reset_x.sv $(2)/roc_chip_rtl.v $(SRAM_MODELS) \
	    $(KIT)/sg13g2_io/verilog/sg13g2_io.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	    $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $(2)/compile.log 2>&1 || \
	    { grep -v 'sorry: ifnone' $(2)/compile.log | tail -20; exit 1; }
	timeout $(SIM_TIMEOUT) vvp -n $(2)/reset_x.vvp > $(2)/reset_x.log 2>&1 || { tail -20 $(2)/reset_x.log; exit 1; }
	grep '^reset_x:\|^FAIL' $(2)/reset_x.log
endef

check-reset-x:
	mkdir -p $(CHECKS)/reset_x
	$(call reset_x,$(RTL_FILES),$(CHECKS)/reset_x)
	grep -q '^reset_x: PASS' $(CHECKS)/reset_x/reset_x.log

# an RTL copy whose out_valid register has lost its reset
check-reset-x-cases:
	rm -rf $(CHECKS)/cases/reset_x
	mkdir -p $(CHECKS)/cases/reset_x
	cp -r rtl $(CHECKS)/cases/reset_x/rtl
	patch -s -p0 -d $(CHECKS)/cases/reset_x < tests/cases/reset_x_bad.patch
	$(call reset_x,$(patsubst rtl/%,$(CHECKS)/cases/reset_x/rtl/%,$(RTL_FILES)),$(CHECKS)/cases/reset_x)
	grep -q '^reset_x: FAIL' $(CHECKS)/cases/reset_x/reset_x.log
	grep -q '^FAIL .* in reset: out_clk 0 out_valid x' $(CHECKS)/cases/reset_x/reset_x.log
	@echo "reset_x fails the RTL copy without the out_valid reset"

# virus power against the sustained workload
POWER_ENV = ROC_ODB=$(POWER_ODB) ROC_SPEF=$(POWER_SPEF) ROC_SDC=constraints/func.sdc \
    ROC_SCOPE=virus_power_tb/bench/dut

# activity of both runs, which the check and its failing case share
power-activity: $(CHECKS)/cells.v
	mkdir -p $(CHECKS)/power/reports
	ROC_ODB=$(POWER_ODB) ROC_NETLIST=$(CHECKS)/power/roc_chip.v $(OPENROAD) -no_init -exit scripts/sim_netlist.tcl \
	    > $(CHECKS)/power/netlist.log 2>&1 || { tail -5 $(CHECKS)/power/netlist.log; exit 1; }
	$(VERILATOR_BUILD) --trace-saif --trace-underscore --top-module virus_power_tb -o virus_power \
	    --Mdir $(CHECKS)/power/obj scripts/virus_power.vlt scripts/virus_power.sv $(BENCH_FILES) \
	    $(CHECKS)/power/roc_chip.v $(CHECKS)/cells.v scripts/cell_models.v $(SRAM_MODELS) \
	    > $(CHECKS)/power/build.log 2>&1 || { tail -20 $(CHECKS)/power/build.log; exit 1; }
	for run in workload virus; do \
	    timeout $(SIM_TIMEOUT) $(CHECKS)/power/obj/virus_power +test=$$run +period_ns=7.5 \
	        +saif=$(CHECKS)/power/$$run.saif > $(CHECKS)/power/$$run.log 2>&1; \
	    grep -q '^BENCH PASS' $(CHECKS)/power/$$run.log || { tail -20 $(CHECKS)/power/$$run.log; exit 1; }; \
	done

check-power: power-activity
	$(POWER_ENV) ROC_REPORTS=$(CHECKS)/power/reports \
	    ROC_SAIF_WORKLOAD=$(CHECKS)/power/workload.saif ROC_SAIF_VIRUS=$(CHECKS)/power/virus.saif \
	    $(OPENROAD) -no_init -exit scripts/virus_power.tcl > $(CHECKS)/power/power.log 2>&1 || \
	    { grep '^virus_power:' $(CHECKS)/power/power.log || tail -20 $(CHECKS)/power/power.log; exit 1; }
	grep '^virus_power:' $(CHECKS)/power/power.log

# the same activity with the two runs swapped
check-power-cases: power-activity
	mkdir -p $(CHECKS)/cases/power
	! $(POWER_ENV) ROC_REPORTS=$(CHECKS)/cases/power \
	    ROC_SAIF_WORKLOAD=$(CHECKS)/power/virus.saif ROC_SAIF_VIRUS=$(CHECKS)/power/workload.saif \
	    $(OPENROAD) -no_init -exit scripts/virus_power.tcl > $(CHECKS)/cases/power/power_swapped.log 2>&1
	grep '^virus_power:' $(CHECKS)/cases/power/power_swapped.log
	grep -q '^virus_power: FAIL virus draws' $(CHECKS)/cases/power/power_swapped.log
	@echo "virus_power fails with the two runs swapped"

# IR hot spots of each rail from sign-off's drop analysis
IR_DIR ?= build/signoff/ir

check-ir:
	mkdir -p $(CHECKS)/ir
	python3 scripts/ir_hotspots.py --ir $(IR_DIR) | tee $(CHECKS)/ir/hotspots.txt
	grep -q '^ir_hotspots: PASS' $(CHECKS)/ir/hotspots.txt

# a copy with one VDD pin 30 mV low and one VSS line cut short
# the low pin is the first of a cell other than a filler, which the script
# leaves out
check-ir-cases:
	rm -rf $(CHECKS)/cases/ir
	mkdir -p $(CHECKS)/cases/ir
	awk -F, -v OFS=, 'FNR > 1 && !low && $$1 !~ /^FILLER_/ { $$6 = 1.17; low = 1 } { print }' \
	    $(IR_DIR)/VDD.voltage.csv > $(CHECKS)/cases/ir/VDD.voltage.csv
	awk 'NR == 3 { print "broken,VSS"; next } { print }' $(IR_DIR)/VSS.voltage.csv > $(CHECKS)/cases/ir/VSS.voltage.csv
	! python3 scripts/ir_hotspots.py --ir $(CHECKS)/cases/ir > $(CHECKS)/cases/ir/hotspots.txt
	cat $(CHECKS)/cases/ir/hotspots.txt
	grep -q '^ir_hotspots: FAIL VDD: drop 2.500% is above 1.6%' $(CHECKS)/cases/ir/hotspots.txt
	grep -q '^ir_hotspots: FAIL VSS: .*:3: 2 fields' $(CHECKS)/cases/ir/hotspots.txt
	@echo "ir_hotspots fails the copy with a low VDD pin and a broken VSS line"
