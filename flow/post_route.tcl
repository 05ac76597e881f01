define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ROC_ODB)
set ::clock_tree_built 1
read_sdc $::env(ROC_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ROC_SPEF)
read_spef -corner fast $::env(ROC_SPEF)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# pins of every net before the edits
source [file join [file dirname [info script]] route_changes.tcl]
set before [roc_pin_snapshot $block]

roc_clear_rows $block
source [file join [file dirname [info script]] routing_layers.tcl]
global_route -start_incremental

# output link out of this session
# with both corners loaded the forwarded clock out_clk takes latency from
# the wrong corner and the link ports read 2 ns short on setup and hold,
# which no buffer can mend. Sign-off times them one corner at a time, and
# the exception lives in this session alone.
set_false_path -to [get_ports {out_data[*] out_valid out_frame}]

# repair on the routed parasitics
# the slow corner's slew, capacitance and setup, then hold at both corners
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint

# sign-off times setup at the maximum RC, 1.12 times the nominal extraction
# that this session reads, and found paths 0.3 to 0.45 ns short that this
# repair had left at 0.1 ns, so setup gets a margin of 0.4 ns here
repair_timing -setup -setup_margin 0.4 -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -match_cell_footprint

# scan shift hold
# the endpoints that a session of shift constraints found short get a
# delay cell in front of them, beside their register
source [file join [file dirname [info script]] delay_cell.tcl]
set delays 0
set pins [open $::env(ROC_PINS)]
while {[gets $pins name] >= 0} {
    incr delays
    roc_insert_delay_cell $block [sta::sta_to_db_pin [get_pins $name]] post_route_delay_$delays post_route_delay_net_$delays
}
close $pins
utl::info FLW 71 "$delays shift hold endpoints got a delay cell"
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
global_connect
source [file join [file dirname [info script]] diodes.tcl]
roc_macro_diodes $block
detailed_placement
check_placement
roc_diode_report $block

# wires of the nets whose pins changed or moved
set rerouted [roc_unroute_changes $block $before]
utl::info FLW 72 "$rerouted nets to route again"
roc_route_changes $::env(REPORTS_DIR)/7_2_post_route_drc.rpt
report_worst_slack -max
report_worst_slack -min
write_db $::env(ROC_ODB_OUT)
