BIST_POWER = $(CHECKS)/bist_power
BIST_POWER_ENV = ROC_ODB=$(POWER_ODB) ROC_SPEF=$(POWER_SPEF) ROC_SDC=constraints/func.sdc \
    ROC_SCOPE=bist_power_tb/bench/dut

.PHONY: bist-power-activity bist-power bist-power-cases

# activity of each BIST test, from the edge that sets u_core.bist_running
# to the one that clears it
# arguments: the simulation, the bench test, the folder of the run
define bist_windows
	timeout $(SIM_TIMEOUT) $(1) +test=$(2) +period_ns=7.5 +window=$(3)/raw_window > $(3)/window.log 2>&1; \
	    grep -q '^BENCH PASS' $(3)/window.log || { tail -20 $(3)/window.log; exit 1; }; \
	    python3 scripts/saif_window.py --log $(3)/window.log --raw $(3)/raw_window --out $(3)/window \
	        --net u_core.bist_running --period 7.5 > $(3)/windows.txt || { cat $(3)/windows.txt; exit 1; }; \
	    cat $(3)/windows.txt
endef

bist-power-activity: $(CHECKS)/cells.v
	rm -rf $(BIST_POWER)
	mkdir -p $(BIST_POWER)/reports
	ROC_ODB=$(POWER_ODB) ROC_NETLIST=$(BIST_POWER)/roc_chip.v $(OPENROAD) -no_init -exit scripts/sim_netlist.tcl \
	    > $(BIST_POWER)/netlist.log 2>&1 || { tail -5 $(BIST_POWER)/netlist.log; exit 1; }
	$(VERILATOR_BUILD) --trace-saif --trace-underscore --top-module bist_power_tb -o bist_power \
	    --Mdir $(BIST_POWER)/obj scripts/bist_power.vlt scripts/bist_power.sv $(BENCH_FILES) \
	    $(BIST_POWER)/roc_chip.v $(CHECKS)/cells.v scripts/cell_models.v $(SRAM_MODELS) \
	    > $(BIST_POWER)/build.log 2>&1 || { tail -20 $(BIST_POWER)/build.log; exit 1; }
	$(call bist_windows,$(BIST_POWER)/obj/bist_power,bist,$(BIST_POWER))
	for run in bist virus; do \
	    timeout $(SIM_TIMEOUT) $(BIST_POWER)/obj/bist_power +test=$$run +period_ns=7.5 \
	        +saif=$(BIST_POWER)/$$run.saif > $(BIST_POWER)/$$run.log 2>&1; \
	    grep -q '^BENCH PASS' $(BIST_POWER)/$$run.log || { tail -20 $(BIST_POWER)/$$run.log; exit 1; }; \
	done

# every window, then the whole bist run and the virus run
bist-power: bist-power-activity
	runs="$$(cd $(BIST_POWER) && ls window[0-9]*.saif | sed 's/\.saif$$//' | xargs) bist virus"; \
	    saifs=$$(for run in $$runs; do echo ROC_SAIF_$$(echo $$run | tr a-z A-Z)=$(BIST_POWER)/$$run.saif; done); \
	    env $(BIST_POWER_ENV) ROC_REPORTS=$(BIST_POWER)/reports ROC_RUNS="$$runs" $$saifs \
	    $(OPENROAD) -no_init -exit scripts/bist_power.tcl > $(BIST_POWER)/power.log 2>&1 || \
	    { grep '^bist_power:' $(BIST_POWER)/power.log || tail -20 $(BIST_POWER)/power.log; exit 1; }
	grep '^bist_power:' $(BIST_POWER)/power.log
	grep -q '^bist_power: without pads: ' $(BIST_POWER)/power.log

# a bench run that passes without starting the BIST, on the simulation of
# the last bist-power run
BIST_POWER_CASE = $(CHECKS)/cases/bist_power

bist-power-cases: $(if $(wildcard $(BIST_POWER)/obj/bist_power),,bist-power-activity)
	rm -rf $(BIST_POWER_CASE)
	mkdir -p $(BIST_POWER_CASE)
	! ( $(call bist_windows,$(BIST_POWER)/obj/bist_power,parity,$(BIST_POWER_CASE)) )
	grep -q '^BENCH PASS' $(BIST_POWER_CASE)/window.log
	grep -q '^saif_window: FAIL no BIST window' $(BIST_POWER_CASE)/windows.txt
	@echo "bist_power fails on a passing run whose BIST window never opens"
