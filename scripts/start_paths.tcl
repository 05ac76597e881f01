# endpoints reached from some start registers, by unit, with the worst
# slack, the centroid and its distance from the register, and the worst
# path through the register; beside it the worst ten paths of the session
source [file join [file dirname [info script]] views_session.tcl]
set out $::env(ROC_OUT)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

set summary [open $out.summary w]
puts $summary [format "setup_wns %.3f tns %.3f violators %d" [expr {[sta::worst_slack_cmd max] * 1e9}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e9}] [sta::endpoint_violation_count max]]
puts $summary [format "hold_wns %.3f tns %.3f violators %d" [expr {[sta::worst_slack_cmd min] * 1e9}] \
    [expr {[sta::total_negative_slack_cmd min] * 1e9}] [sta::endpoint_violation_count min]]
close $summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end \
    -digits 3 > $out.worst10

set units [open $out.units w]
foreach register [get_cells $::env(ROC_START)] {
    lassign [[sta::sta_to_db_inst $register] getLocation] rx ry
    set rx [expr {$rx / double($dbu)}]
    set ry [expr {$ry / double($dbu)}]
    set loads [llength [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $register]/Q]] \
        -filter direction==input]]
    puts $units [format "start %s at %.0f %.0f um, %d loads" [get_full_name $register] $rx $ry $loads]

    # group the endpoints by the unit that holds them
    array unset worst
    array unset count
    array unset sum_x
    array unset sum_y
    foreach path_end [find_timing_paths -from $register -path_delay max -group_path_count 5000 \
            -endpoint_path_count 1] {
        set pin [$path_end pin]
        set unit [join [lrange [split [get_full_name [$pin instance]] .] 0 1] .]
        set slack [expr {[$path_end slack] * 1e9}]
        if {![info exists worst($unit)] || $slack < $worst($unit)} {
            set worst($unit) $slack
        }
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        incr count($unit)
        set sum_x($unit) [expr {[info exists sum_x($unit)] ? $sum_x($unit) + $x : $x}]
        set sum_y($unit) [expr {[info exists sum_y($unit)] ? $sum_y($unit) + $y : $y}]
    }
    foreach unit [lsort [array names worst]] {
        set cx [expr {$sum_x($unit) / $count($unit) / double($dbu)}]
        set cy [expr {$sum_y($unit) / $count($unit) / double($dbu)}]
        puts $units [format "  %-20s %5d endpoints  worst %7.3f ns  centroid %5.0f %5.0f um, %5.0f um away" \
            $unit $count($unit) $worst($unit) $cx $cy [expr {abs($cx - $rx) + abs($cy - $ry)}]]
    }
}
close $units

report_checks -path_delay max -from [get_cells $::env(ROC_START)] -group_path_count 1 -format full \
    -fields {cap slew fanout} -digits 3 > $out.path
