ROC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ROC_FLOW := $(ROC_ROOT)/flow

# design
export DESIGN_NAME = roc_chip
export DESIGN_NICKNAME = roc_chip
export PLATFORM = ihp-sg13g2

export VERILOG_FILES ?= $(sort $(wildcard $(ROC_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ROC_ROOT)/constraints/flow.sdc
export ROC_FLOW_SDC = $(SDC_FILE)

# kit srams
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# standard-cell liberty
# every stage of the flow, and every project script that reads the flow's
# liberty, reads the kit's current standard-cell Liberty (revision 0.1.4).
# Its pin capacitance ranges are wider than those of the flow's own copy
# (revision 0.1.3), which sign-off reads, so that repair sizes for the
# larger loads; the pads' Liberty is the platform's, added to each list.
STDCELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# timing corners
# the flow's own stages repair the slow corner alone, because with both
# corners in one session the generated and forwarded clocks take latency
# from the wrong corner. Fast-corner hold is repaired in sessions of its own.
export CORNERS = slow
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500
export DONT_USE_CELLS += sg13g2_IOPad*

# pad frame
export IO_PADS_PER_SIDE = 25
export IO_WIDTH = 80
export IO_LENGTH = 180
export IO_BONDPAD_SIZE = 70
export IO_SEALRING_OFFSET = 70
export IO_PAD_GAP = 2
# every gap is a multiple of 2 um, so the 1 um filler is never needed
export IO_FILLER_CELLS = sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400
export CORE_MARGIN = 30

# die and core squares
# a side holds its pads with a filler gap before, between and after them,
# two corner cells, the bond pads and the seal ring offset
IO_SIDE_SPAN := $(shell expr $(IO_PADS_PER_SIDE) \* $(IO_WIDTH) + \( $(IO_PADS_PER_SIDE) + 1 \) \* $(IO_PAD_GAP))
IO_RING_DEPTH := $(shell expr $(IO_SEALRING_OFFSET) + $(IO_BONDPAD_SIZE) + $(IO_LENGTH))
DIE_SIZE := $(shell expr $(IO_SIDE_SPAN) + 2 \* $(IO_RING_DEPTH))
CORE_LOW := $(shell expr $(IO_RING_DEPTH) + $(CORE_MARGIN))
CORE_HIGH := $(shell expr $(DIE_SIZE) - $(CORE_LOW))
export DIE_AREA = 0 0 $(DIE_SIZE) $(DIE_SIZE)
export CORE_AREA = $(CORE_LOW) $(CORE_LOW) $(CORE_HIGH) $(CORE_HIGH)

# floorplan
export FOOTPRINT_TCL = $(ROC_FLOW)/pads.tcl
export MAKE_TRACKS = $(ROC_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(ROC_FLOW)/routing_layers.tcl
export PRE_FLOORPLAN_TCL = $(ROC_FLOW)/setup.tcl
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(ROC_FLOW)/macros.tcl
export TAPCELL_TCL = $(ROC_FLOW)/rows.tcl
export PDN_TCL = $(ROC_FLOW)/pdn.tcl

# placement
export DONT_BUFFER_PORTS = 1
# the channel and the east strip take the logic that the band above the
# row-axis srams is kept free of
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(ROC_FLOW)/placed.tcl

# clock tree
# leaves of 6 registers leave room for an sram's two clock pins within the
# kit's fanout limit of 8
export PRE_CTS_TCL = $(ROC_FLOW)/clock_trunk.tcl
export CTS_CLUSTER_SIZE = 6
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE = 350
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ROC_FLOW)/cts.tcl
export HOLD_SLACK_MARGIN = 0.08

# repair margins
# routed nets came out up to 1.4 times slower in slew than their global
# route, and sign-off extracts 12% more capacitance at the slow corner, so
# repair keeps margin on slew, capacitance and setup
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.1

# routing
# the layer adjustments are set again before global routing, and the
# router gets 60 rounds to clear the crossings of the sram rows
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(ROC_FLOW)/routing_layers.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose

# fill cells without decap, whose metal1 breaks the kit's spacing rules
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1

# final report
# static drop is judged by sign-off at the virus load, so the flow's own
# drop analysis at its default load is left out
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export SKIP_REPORT_METRICS = 1
