foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ROC_ODB)
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ROC_SPEF)

# scan shift hold on the routed parasitics
# the margin covers the typical corner and the minimum RC of sign-off
set margin 0.15
set pins [open $::env(ROC_PINS) w]
set count 0
foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} {
        continue
    }
    puts $pins [get_full_name $pin]
    incr count
}
close $pins
report_worst_slack -min
utl::info FLW 70 "$count shift hold endpoints below $margin ns"
