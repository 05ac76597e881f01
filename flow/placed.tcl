# supplies of the cells that timing-driven placement added
global_connect

# diodes of the sram inputs, fixed beside their pins before legalization
source [file join [file dirname [info script]] diodes.tcl]
roc_pin_diodes [ord::get_db_block]

# reset synchronizers beside their clock domains
# a synchronizer's registers are pulled towards rst_n, which spans the
# chip, rather than towards the few registers of a small domain. On
# flow-kit-1's chip the divided clock's pair sat 360 um west of the output
# link, and the tree's leaf wire to it gave its clock pin a slew of 189 ps
# at the typical corner, over the 150 ps limit. The registers of a
# synchronizer whose nearest other register on the same clock is over
# 150 um away move beside that register, with their tie cells; their
# reset outputs are buffered later from there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set synchronizers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*_rst_sync)\.} [$inst getName] -> name] && [$inst findITerm CLK] ne "NULL"} {
        dict lappend synchronizers $name $inst
    }
}
dict for {name registers} $synchronizers {
    lassign [[lindex $registers 0] getLocation] rx ry
    set nearest NULL
    set distance {}
    foreach iterm [[[[lindex $registers 0] findITerm CLK] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "CLK"
            || [lsearch -exact $registers [$iterm getInst]] >= 0} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set span [expr {(abs($rx - $x) + abs($ry - $y)) / double($dbu)}]
        if {$nearest eq "NULL" || $span < $distance} {
            set nearest [$iterm getInst]
            set distance $span
        }
    }
    if {$nearest eq "NULL" || $distance <= 150} {
        continue
    }
    lassign [$nearest getLocation] x y
    foreach inst $registers {
        $inst setLocation $x $y
        set data [[$inst findITerm D] getNet]
        if {$data ne "NULL" && [$data getFirstOutput] ne "NULL"} {
            set tie [[$data getFirstOutput] getInst]
            if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                $tie setLocation $x $y
            }
        }
    }
    utl::info FLW 17 [format "%s moved %.0f um to %s" $name $distance [$nearest getName]]
}

source [file join [file dirname [info script]] scan_chains.tcl]
estimate_parasitics -placement

# placed timing at the slow corner
# taken before any repair, with the flow's own constraints, so that long
# logic shows up as logic depth rather than as repair effort
proc in_ns {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
}

set report [open $::env(REPORTS_DIR)/3_3_place_gp_timing.rpt w]
puts $report "setup wns [in_ns [sta::worst_slack_cmd max]] tns [in_ns [sta::total_negative_slack_cmd max]]"
puts $report "hold wns [in_ns [sta::worst_slack_cmd min]] tns [in_ns [sta::total_negative_slack_cmd min]]"
puts $report ""
puts $report [format "%-8s %-5s %-64s %s" slack depth startpoint endpoint]

# the path runs back from the endpoint, through the logic, to the
# launching register's clock pin or to an input port
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -sort_by_slack] {
    set cells {}
    foreach pin [lrange [[$path_end path] pins] 1 end] {
        set start $pin
        if {[$pin is_top_level_port] || [get_property $pin is_register_clock]} {
            break
        }
        lappend cells [get_full_name [$pin instance]]
    }
    set ends [list [get_full_name [[$path_end pin] instance]]]
    if {![$start is_top_level_port]} {
        lappend ends [get_full_name [$start instance]]
    }
    set depth 0
    foreach cell [lsort -unique $cells] {
        if {$cell ni $ends} {
            incr depth
        }
    }
    puts $report [format "%-8s %-5d %-64s %s" [in_ns [$path_end slack]] $depth \
        [get_full_name $start] [get_full_name [$path_end pin]]]
}
close $report

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    > $::env(REPORTS_DIR)/3_3_place_gp_paths.rpt
