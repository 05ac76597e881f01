# session on a routed database
# the ECO and hot-spot stages each open the routed database that they
# change with the slow-corner Liberty that the flow reads, its constraints
# with the clock tree built, the platform's layer resistance and
# capacitance, and the parasitics extracted from it. Returns the block.
proc ::roc_open_routed {odb spef} {
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty $lib
    }
    read_db $odb
    set ::clock_tree_built 1
    read_sdc $::env(ROC_FLOW_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_spef $spef
    return [ord::get_db_block]
}
