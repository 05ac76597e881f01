source [file join [file dirname [info script]] views_session.tcl]

# summary
# a side with no constrained path gets no lines, so that the summary
# shows it as missing rather than as an infinite slack
set reports $::env(ROC_REPORTS)
set summary [open $reports/summary.rpt w]
puts $summary "mode $::env(ROC_MODE)"
puts $summary "corner $::env(ROC_CORNER)"
foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    if {abs($worst) > 1e-3} {
        continue
    }
    puts $summary "$check worst_slack_ns [format %.3f [expr {$worst * 1e9}]]"
    puts $summary "$check tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd $side] * 1e9}]]"
    puts $summary "$check violations [sta::endpoint_violation_count $side]"
}

# the violator report is written first, because the fanout count alone
# stops the timer with a segmentation fault (in CheckFanouts). It opens
# with a line naming its mode and corner, and says so where no pin
# violates, so that a report without violators is not an empty file
# (release 1.1's chip has none at the fast corner, run views-8).
set electrical [open $reports/electrical.rpt w]
puts $electrical "slew, capacitance and fanout violators, mode $::env(ROC_MODE), corner $::env(ROC_CORNER)"
close $electrical
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $reports/electrical.rpt
set counts {}
foreach kind {max_slew max_capacitance max_fanout} {
    set count [sta::${kind}_violation_count]
    puts $summary "$kind violations $count"
    lappend counts $count
}
close $summary
if {[tcl::mathop::+ {*}$counts] == 0} {
    set electrical [open $reports/electrical.rpt a]
    puts $electrical "no pin violates a slew, capacitance or fanout limit"
    close $electrical
}

# worst paths of each group
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/hold.rpt
