# clock branches across a row of macros
# the tree builder runs without its obstruction mode (see clock_trunk.tcl),
# so a branch buffer that fell on an sram was legalized to the nearer side
# of its row, away from some of its loads. The wire to such a load has to
# pass a 20 um gap between srams, which the array's own signals fill, and
# on flow-kit-1's chip one of them went 2 mm round the end of the column
# row: the three leaf buffers behind it reached their registers 0.485 ns
# late, over the skew limit. A load whose straight span from its driver
# meets a macro moves to the nearest net of the same tree, at the same
# depth below the root, whose driver reaches it without meeting a macro,
# within the fanout limit and the given distance. A load with no such net
# keeps its driver.

# centre of an instance terminal, in database units
proc ::roc_pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the macros of the block
proc ::roc_macros {block} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

# whether the box spanned by two points, in database units, meets a macro
# other than the given instance
proc ::roc_span_meets_macro {macros x0 y0 x1 y1 {own NULL}} {
    foreach macro $macros {
        if {$macro eq $own} {
            continue
        }
        set box [$macro getBBox]
        if {min($x0, $x1) < [$box xMax] && max($x0, $x1) > [$box xMin] &&
            min($y0, $y1) < [$box yMax] && max($y0, $y1) > [$box yMin]} {
            return 1
        }
    }
    return 0
}

# the clock nets below each root, by depth: the net of a buffer's output is
# one deeper than the net of its input
proc ::roc_clock_depths {block roots} {
    set depths [dict create]
    foreach root $roots {
        set nets [list [list [$block findNet $root] 0]]
        while {[llength $nets]} {
            lassign [lindex $nets 0] net depth
            set nets [lrange $nets 1 end]
            dict set depths [$net getName] [list $root $depth]
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    continue
                }
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL" && ![dict exists $depths [$output getName]]} {
                    lappend nets [list $output [expr {$depth + 1}]]
                }
            }
        }
    }
    return $depths
}

# moves the crossing loads and returns the count of loads moved and of
# those left on a crossing wire
proc ::roc_clock_rows {block roots fanout_limit reach_um} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$reach_um * $dbu}]
    set macros [::roc_macros $block]
    set depths [::roc_clock_depths $block $roots]

    # nets of each root and depth, with their drivers' places and loads
    set levels [dict create]
    set loads [dict create]
    dict for {name place} $depths {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        dict lappend levels $place $net
        dict set loads $name [llength [lsearch -all -exact [lmap iterm [$net getITerms] {$iterm getIoType}] INPUT]]
    }

    set moved 0
    set kept 0
    dict for {place nets} $levels {
        foreach net $nets {
            lassign [::roc_pin_centre [$net getFirstOutput]] dx dy
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] eq "NULL"} {
                    # the tree builder's dummy loads stay where they balance
                    continue
                }
                lassign [::roc_pin_centre $iterm] lx ly
                if {![::roc_span_meets_macro $macros $dx $dy $lx $ly $inst]} {
                    continue
                }
                set best NULL
                set best_distance {}
                foreach other $nets {
                    if {$other eq $net || [dict get $loads [$other getName]] >= $fanout_limit} {
                        continue
                    }
                    lassign [::roc_pin_centre [$other getFirstOutput]] ox oy
                    set distance [expr {abs($ox - $lx) + abs($oy - $ly)}]
                    if {$distance > $reach || ($best ne "NULL" && $distance >= $best_distance)} {
                        continue
                    }
                    if {[::roc_span_meets_macro $macros $ox $oy $lx $ly $inst]} {
                        continue
                    }
                    set best $other
                    set best_distance $distance
                }
                if {$best eq "NULL"} {
                    incr kept
                    continue
                }
                $iterm disconnect
                $iterm connect $best
                dict incr loads [$net getName] -1
                dict incr loads [$best getName]
                incr moved
                utl::info FLW 57 [format "%s/%s from %s to %s, %.1f um from its new driver" \
                    [$inst getName] [[$iterm getMTerm] getName] [$net getName] [$best getName] \
                    [expr {$best_distance / double($dbu)}]]
            }
        }
    }
    return [list $moved $kept]
}
