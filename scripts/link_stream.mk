LINK_ODB ?= $(HOTSPOT)/6_final.odb
LINK_SPEF ?= $(HOTSPOT)/6_final.spef
LINK_RUNS ?= resets workload
LINK_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
# The resets run enters test mode at 135.12 us, where the bench releases
# rst_n on a falling clk edge and that reset goes straight to the out_clk
# register. The RTL takes that edge as still in reset and the netlist does
# not, so the streams are compared up to that point.
LINK_STOP_NS ?= 135000
LINK_WIRE_NS ?= 0.02
LINK_TIMEOUT = 7200
LINK = $(CHECKS)/link_stream
LINK_CASE = $(CHECKS)/cases/link_stream
LINK_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT)/sg13g2_io/verilog/sg13g2_io.v $(SRAM_MODELS)

# late delays at the slow corner, early ones at the fast corner
LINK_DELAY_slow_1p08V_125C = max
LINK_DELAY_fast_1p32V_m40C = min

.PHONY: link-stream link-stream-rtl link-stream-cases

# link stream of the RTL against the routed netlist with its delays
# each out_clk rise of a run gives a line of its time in ps, out_valid,
# out_frame and out_data. The netlist replays the inputs that the bench
# drove in the RTL run, up to LINK_STOP_NS, so that a difference shows as
# a different line and not as a bench of its own reacting to it.
link-stream: link-stream-rtl
	rm -rf $(LINK)/netlist
	mkdir -p $(LINK)/netlist
	ROC_ODB=$(LINK_ODB) ROC_NETLIST=$(LINK)/netlist/roc_chip_escaped.v $(OPENROAD) -no_init -exit scripts/sim_netlist.tcl \
	    > $(LINK)/netlist/netlist.log 2>&1 || { tail -5 $(LINK)/netlist/netlist.log; exit 1; }
	$(call link_plain_names,$(LINK)/netlist/roc_chip_escaped.v,$(LINK)/netlist/roc_chip.v)
	$(foreach corner,$(LINK_CORNERS),$(call link_corner,$(corner),$(LINK)/netlist/roc_chip.v,$(LINK)/$(corner)))
	$(link_replays)
	status=0; \
	for corner in $(LINK_CORNERS); do \
	    for run in $(LINK_RUNS); do \
	        $(call link_compare,$(LINK)/rtl/$$run.stream,$(LINK)/$$corner/$$run.stream,$$corner $$run) || status=1; \
	        $(call link_crossings,$(LINK)/rtl/$$run.crossings,$(LINK)/$$corner/$$run.crossings,$$corner $$run) || status=1; \
	    done; \
	done; \
	exit $$status

# the bench's runs on the RTL, each writing its stream and the chip's inputs
# The hit clocks rise 4.0 ns after clk here, not 2.25 ns as in the bench.
# At 2.25 ns the row port enable reached its synchronizer just after the
# hit clock edge at the slow corner, so the netlist refused a row hit that
# the RTL took. At 4.0 ns the crossings both ways and the release of rst_n
# into the hit clocks resolve at the same edges in the RTL and at both
# corners.
LINK_HIT_PHASE_NS = 7.75

link-stream-rtl: $(CHECKS)/cells.v
	rm -rf $(LINK)/rtl
	mkdir -p $(LINK)/rtl
	$(VERILATOR_BUILD) +define+FUNCTIONAL --top-module link_stream_tb -o link_stream --Mdir $(LINK)/rtl/obj \
	    scripts/link_stream.sv $(BENCH_FILES) $(RTL_FILES) $(CHECKS)/cells.v scripts/cell_models.v $(SRAM_MODELS) \
	    > $(LINK)/rtl/build.log 2>&1 || { tail -20 $(LINK)/rtl/build.log; exit 1; }
	for run in $(LINK_RUNS); do \
	    timeout $(SIM_TIMEOUT) $(LINK)/rtl/obj/link_stream +test=$$run +period_ns=7.5 +hit_phase_ns=$(LINK_HIT_PHASE_NS) \
	        +stream=$(LINK)/rtl/$$run.stream +stimulus=$(LINK)/rtl/$$run.stimulus +crossings=$(LINK)/rtl/$$run.crossings \
	        > $(LINK)/rtl/$$run.log 2>&1; \
	    grep -q '^BENCH PASS' $(LINK)/rtl/$$run.log || { tail -20 $(LINK)/rtl/$$run.log; exit 1; }; \
	done

# Icarus reads no escaped name in an SDF, so every escaped name of the
# netlist and of its SDF loses its escape, with each character that a
# plain name cannot hold replaced by an underscore. A name that two
# escaped names would share stops the check.
# arguments: the netlist as written, the netlist with plain names
define link_plain_names
	perl -pe 's/\\(\S+)/($$name = $$1) =~ s|[^A-Za-z0-9_]|_|g; $$name/ge' $(1) > $(2)
	test "$$(grep -o '\\[^ ]*' $(1) | sort -u | wc -l)" = \
	    "$$(grep -o '\\[^ ]*' $(1) | sort -u | sed 's/^.//; s/[^A-Za-z0-9_]/_/g' | sort -u | wc -l)" || \
	    { echo "link_stream: FAIL two escaped names of $(1) become one"; exit 1; }
endef

# SDF of one corner, from the flow's Liberty of that corner, and the
# replay compiled with it
# The interconnect delays under LINK_WIRE_NS are left out, because Icarus
# had not read the 134,280 of the placed design's estimated wires after
# half an hour. The 4,039 of 20 ps and more and every cell delay take it
# eight to fifteen minutes.
# arguments: the corner, the netlist, the folder of the corner
define link_corner
	mkdir -p $(3)
	ROC_LIBS="$(call view_libs,flow,$(1))" ROC_ODB=$(LINK_ODB) ROC_SPEF=$(LINK_SPEF) ROC_SDF=$(3)/escaped.sdf \
	    $(OPENROAD) -no_init -threads 4 -exit scripts/link_sdf.tcl > $(3)/sdf.log 2>&1 || { tail -5 $(3)/sdf.log; exit 1; }
	grep '^link_sdf:' $(3)/sdf.log
	awk -v limit=$(LINK_WIRE_NS) -f scripts/link_sdf.awk $(3)/escaped.sdf > $(3)/roc_chip.sdf
	iverilog -g2012 -gspecify -ginterconnect -T$(LINK_DELAY_$(1)) -DLINK_SDF=\"$(3)/roc_chip.sdf\" \
	    -o $(3)/replay.vvp -s link_replay_tb scripts/link_replay.v $(2) $(LINK_MODELS) > $(3)/compile.log 2>&1 || \
	    { grep -v 'Timing checks are not supported\|sorry: ifnone' $(3)/compile.log | tail -20; exit 1; }

endef

# every run replayed at every corner at once, one thread each
define link_replays
	pids=; \
	for corner in $(LINK_CORNERS); do \
	    for run in $(LINK_RUNS); do \
	        timeout $(LINK_TIMEOUT) vvp -n $(LINK)/$$corner/replay.vvp +stop_ns=$(LINK_STOP_NS) \
	            +stimulus=$(LINK)/rtl/$$run.stimulus +stream=$(LINK)/$$corner/$$run.stream \
	            +crossings=$(LINK)/$$corner/$$run.crossings > $(LINK)/$$corner/$$run.log 2>&1 & \
	        pids="$$pids $$!"; \
	    done; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(LINK_CORNERS); do \
	    for run in $(LINK_RUNS); do \
	        grep '^link_replay:' $(LINK)/$$corner/$$run.log || \
	            { echo "link_stream: FAIL the $$run replay at $$corner did not end"; status=1; }; \
	        ! grep -m 3 'SDF ERROR: .*\(syntax\|Invalid\|malformed\)' $(LINK)/$$corner/$$run.log || \
	            { echo "link_stream: FAIL Icarus did not read all of $(LINK)/$$corner/roc_chip.sdf"; status=1; }; \
	    done; \
	done; \
	exit $$status
endef

# streams cut at LINK_STOP_NS or at the last input change if that comes
# first, with a margin for the netlist's delays
# The netlist's stream must have the RTL's lines in the same order, each
# out_clk rise later by less than an out_clk period (15 ns), and the
# delays within half a period of each other, so that no line can pass
# for its neighbour.
# arguments: the RTL stream, the netlist stream, the label of the pair
link_compare = \
    awk -v end="$$(tail -n 1 $(patsubst %.stream,%.stimulus,$(1)) | cut -d ' ' -f 1)" -v stop=$(LINK_STOP_NS) \
        '$$1 < ((end < stop * 1000 ? end : stop * 1000) - 60000)' $(1) > $(2).rtl.cut; \
    head -n "$$(wc -l < $(2).rtl.cut)" $(2) > $(2).cut; \
    if [ ! -s $(2).rtl.cut ] || [ ! -s $(2).cut ]; then \
        echo "link_stream: FAIL $(3): a stream is missing or empty"; false; \
    else \
        paste -d ' ' $(2).rtl.cut $(2).cut | awk -v label="$(3)" -v rtl_lines="$$(wc -l < $(2).rtl.cut)" \
            '{ delay = $$5 - $$1; if (NR == 1 || delay < low) low = delay; if (NR == 1 || delay > high) high = delay } \
             $$2 != $$6 || $$3 != $$7 || $$4 != $$8 || delay < 0 || delay >= 15000 || high - low >= 7500 { \
                 printf "link_stream: FAIL %s: line %d, RTL %s %s %s %s, netlist %s %s %s %s\n", label, NR, \
                     $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8; failed = 1; exit 1 } \
             { words += $$2 == 1 && $$3 == 1 } \
             END { if (failed) exit 1; \
                 if (NR != rtl_lines) { printf "link_stream: FAIL %s: %d of %d lines\n", label, NR, rtl_lines; exit 1 } \
                 printf "link_stream: PASS %s: %d out_clk rises, %d words, out_clk %.3f to %.3f ns later\n", label, \
                     NR, words, low / 1000, high / 1000 }'; \
    fi

# the core side of the crossings as the clk edge of each change, cut
# where the streams are
# A netlist register changes after its clk edge at the pad by the tree's
# insertion and its clock-to-output delay, which together stay well under
# a period, so both logs give the same edge for the same change. The bench
# moves rst_n at a falling clk edge, so what it clears lands in the same
# period as well.
# arguments: the RTL log, the netlist log, the label of the pair
link_crossings = \
    for log in $(1) $(2); do \
        awk -v end="$$(tail -n 1 $(patsubst %.crossings,%.stimulus,$(1)) | cut -d ' ' -f 1)" -v stop=$(LINK_STOP_NS) \
            'BEGIN { last_edge = int(((end < stop * 1000 ? end : stop * 1000) - 60000) / 7500) - 1 } \
            /[xX]/ { next } \
            { edge = $$1 < 3750 ? 0 : int(($$1 - 3750) / 7500); if (edge >= last_edge) exit; $$1 = "" } \
            started && edge != current && state != shown { print current state; shown = state } \
            { current = edge; state = $$0; started = 1 } \
            END { if (started && state != shown) print current state }' $$log > $$log.edges; \
    done; \
    if [ ! -s $(1).edges ] || [ ! -s $(2).edges ]; then \
        echo "link_stream: FAIL $(3): a crossing log is missing or empty"; false; \
    else \
        awk -v label="$(3)" 'NR == FNR { rtl[FNR] = $$0; rtl_lines = FNR; next } \
            $$0 != rtl[FNR] { split(rtl[FNR], expected, " "); split($$0, found, " "); \
                printf "link_stream: FAIL %s: crossing change %d, RTL clk edge %s:%s, netlist clk edge %s:%s\n", label, FNR, \
                    expected[1], substr(rtl[FNR], length(expected[1]) + 1), found[1], substr($$0, length(found[1]) + 1); \
                failed = 1; exit 1 } \
            END { if (failed) exit 1; \
                if (FNR != rtl_lines) { printf "link_stream: FAIL %s: %d of %d crossing changes\n", label, FNR, rtl_lines; exit 1 } \
                printf "link_stream: PASS %s: %d crossing changes at the same clk edges\n", label, FNR }' $(1).edges $(2).edges; \
    fi

# the slow corner's workload stream with its first point word that has an
# idle cycle after it moved one out_clk cycle later, and its resets
# crossing log with the first downlink request and all after it one clk
# cycle later, both of which must fail
link-stream-cases:
	rm -rf $(LINK_CASE)
	mkdir -p $(LINK_CASE)
	awk '{ line[NR] = $$0; rise[NR] = $$1; text[NR] = $$2 " " $$3 " " $$4 } \
	    END { for (i = 1; i + 2 <= NR && !moved; i++) \
	              if (text[i] ~ /^1 1 [0-7]/ && text[i + 1] ~ /^1 0 / && text[i + 2] == "0 0 0000") moved = i; \
	          for (i = 1; i <= NR; i++) \
	              if (moved && i == moved) print rise[i], "0 0 0000"; \
	              else if (moved && (i == moved + 1 || i == moved + 2)) print rise[i], text[i - 1]; \
	              else print line[i]; \
	          if (!moved) exit 1 }' \
	    $(LINK)/$(firstword $(LINK_CORNERS))/workload.stream > $(LINK_CASE)/workload.stream
	! diff -q $(LINK)/$(firstword $(LINK_CORNERS))/workload.stream $(LINK_CASE)/workload.stream > /dev/null
	! { $(call link_compare,$(LINK)/rtl/workload.stream,$(LINK_CASE)/workload.stream,moved word); } \
	    > $(LINK_CASE)/compare.log
	cat $(LINK_CASE)/compare.log
	grep -q '^link_stream: FAIL moved word: line ' $(LINK_CASE)/compare.log
	@echo "link_stream fails the stream with one word moved by one out_clk cycle"
	awk '!/[xX]/ && NR > 1 && $$2 != request { moved = 1 } \
	    !/[xX]/ { request = $$2 } \
	    moved { $$1 += 7500 } \
	    { print } \
	    END { if (!moved) exit 1 }' \
	    $(LINK)/$(firstword $(LINK_CORNERS))/resets.crossings > $(LINK_CASE)/resets.crossings
	! { $(call link_crossings,$(LINK)/rtl/resets.crossings,$(LINK_CASE)/resets.crossings,moved crossing); } \
	    > $(LINK_CASE)/crossings.log
	cat $(LINK_CASE)/crossings.log
	grep -q '^link_stream: FAIL moved crossing: crossing change ' $(LINK_CASE)/crossings.log
	@echo "link_stream fails the crossing log with the downlink requests one clk cycle later"
