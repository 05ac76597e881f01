foreach lib $::env([string toupper $::env(ROC_CORNER)]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ROC_ODB)
set ::clock_tree_built 1
read_sdc $::env(ROC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# parasitics of the stage
# after global routing the changed nets are routed again incrementally
set routed [grt::have_routes]
if {$routed} {
    source [file join [file dirname [info script]] routing_layers.tcl]
    estimate_parasitics -global_routing
    global_route -start_incremental
} else {
    estimate_parasitics -placement
}

# hold repair
# setup is held at zero margin in the same session, so no hold buffer
# costs setup in the mode and corner loaded here
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 \
    -match_cell_footprint -verbose

# endpoints that repair leaves behind
# repair_timing gives up on a few scan data pins (RSZ-0064), so each gets a
# delay cell of its own in front of it, beside its register
source [file join [file dirname [info script]] delay_cell.tcl]
set block [ord::get_db_block]
set leftover 0
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set iterm [sta::sta_to_db_pin [$path_end pin]]
    if {$iterm eq "NULL"} {
        continue
    }
    incr leftover
    roc_insert_delay_cell $block $iterm hold_delay_$leftover hold_delay_net_$leftover
}
if {$leftover} {
    global_connect
    estimate_parasitics [expr {$routed ? "-global_routing" : "-placement"}]
    utl::info FLW 60 "$leftover hold endpoints got a delay cell"
}

# diodes of the sram pins, after the edits of this session
source [file join [file dirname [info script]] diodes.tcl]
if {[llength [roc_macro_diodes $block]]} {
    estimate_parasitics [expr {$routed ? "-global_routing" : "-placement"}]
}
report_worst_slack -min
report_worst_slack -max

detailed_placement
check_placement
roc_diode_report $block
if {$routed} {
    global_route -end_incremental
}
write_db $::env(ROC_ODB_OUT)
