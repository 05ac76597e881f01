# antenna diodes at the srams
# the router's antenna check reads an sram input's gate area from the
# macro's LEF, but not the metal inside the macro between its pin and its
# gates, which takes up to 41% of the kit's limit of 200, so a net that the
# check passes can break the rule on the stream. An sram output's driver,
# in turn, joins the wire to the gates that it drives only at the pin, on
# metal2, which a diode placed by repair on the far side of a higher metal
# does not protect. Every sram input therefore gets a diode of its own
# beside the pin, and so does every standard-cell input that an sram output
# drives, beside that cell, whatever the route turns out to be. Repair
# splits nets (a hold buffer in front of an sram pin leaves the first
# diode on the driver's side) and moves cells, so each stage that edits the
# netlist calls roc_macro_diodes after its edits and before its
# legalization: a pin's diode is joined again to the pin's net, put back
# beside the pin when it lies more than roc_diode_reach um away, and made
# anew when it is missing. The legalizer then puts each diode on the
# nearest free site outside the macro's keep-out; the diodes to legalize
# are returned.
set ::roc_diode_master sg13g2_antennanp
set ::roc_diode_reach 20.0

# fixed diodes beside the sram inputs
# before legalization, each sram input gets a diode in one of the first
# rows outside the macro's keep-out on the pin's side, on the free sites
# nearest the pin, and the diode is fixed there (FIRM), so that the
# legalizer moves the placed logic off it and no later stage moves it.
# Tap cells, other fixed cells and placement blockages are kept clear,
# since the legalizer counts a cell under any blockage, partial ones too,
# as outside the rows; at the channel mouths the diodes of the outermost
# pins therefore sit up to 40 um away. Sites more than roc_diode_rows rows
# or roc_diode_span um along the row from the pin are not tried, and a pin
# that finds no site there is left to roc_macro_diodes, which lets the
# legalizer place its diode.
set ::roc_diode_rows 6
set ::roc_diode_span 60.0

proc ::roc_pin_diodes {block} {
    set master [[ord::get_db] findMaster $::roc_diode_master]
    set dbu [$block getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    set span [expr {round($::roc_diode_span * $dbu)}]
    set depth [expr {$::roc_diode_rows * $height}]
    # the pins, with the side of their macro that they sit on
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
                continue
            }
            lassign [::roc_pin_place $iterm] px py
            if {abs($py - [$box yMin]) <= abs($py - [$box yMax])} {
                set low [expr {[$box yMin] - $depth}]
                set high [$box yMin]
            } else {
                set low [$box yMax]
                set high [expr {[$box yMax] + $depth}]
            }
            lappend pins [list $px $py $low $high $iterm]
        }
    }
    # the row segments within reach of a pin, and their sites taken by
    # fixed cells and placement blockages
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach pin $pins {
            lassign $pin px py low high
            if {[$box yMin] >= $low && [$box yMax] <= $high
                && [$box xMax] > $px - $span && [$box xMin] < $px + $span} {
                lappend segments [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                    [[$row getSite] getWidth] [$row getOrient]]
                break
            }
        }
    }
    set taken [dict create]
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set index 0
    foreach segment $segments {
        lassign $segment row x0 y0 x1 y1 site
        foreach obstacle $obstacles {
            lassign $obstacle ox0 oy0 ox1 oy1
            if {$oy0 < $y1 && $oy1 > $y0 && $ox0 < $x1 && $ox1 > $x0} {
                for {set n [expr {max(0, ($ox0 - $x0) / $site)}]} {$x0 + $n * $site < min($ox1, $x1)} {incr n} {
                    dict set taken $index,$n 1
                }
            }
        }
        incr index
    }
    # the pins in order along each macro, each to its nearest free sites
    set made 0
    set left 0
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin px py low high iterm
        set name [::roc_diode_name $iterm]
        if {[$block findInst $name] ne "NULL"} {
            continue
        }
        set best {}
        set index -1
        foreach segment $segments {
            incr index
            lassign $segment row x0 y0 x1 y1 site orient
            if {$y0 < $low || $y1 > $high || $x1 <= $px - $span || $x0 >= $px + $span} {
                continue
            }
            set sites [expr {($width + $site - 1) / $site}]
            set count [expr {($x1 - $x0) / $site}]
            set first [expr {round(($px - $width / 2.0 - $x0) / double($site))}]
            set rise [expr {abs(($y0 + $y1) / 2 - $py)}]
            for {set step 0} {$step * $site <= $span} {incr step} {
                set found {}
                foreach n [list [expr {$first - $step}] [expr {$first + $step}]] {
                    if {$n < 0 || $n + $sites > $count} {
                        continue
                    }
                    set free 1
                    for {set k 0} {$k < $sites} {incr k} {
                        if {[dict exists $taken $index,[expr {$n + $k}]]} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        set found $n
                        break
                    }
                }
                if {$found ne ""} {
                    set cost [expr {abs($x0 + $found * $site + $width / 2 - $px) + $rise}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $index $found]
                    }
                    break
                }
            }
        }
        if {$best eq ""} {
            incr left
            continue
        }
        lassign $best cost index n
        lassign [lindex $segments $index] row x0 y0 x1 y1 site orient
        set sites [expr {($width + $site - 1) / $site}]
        for {set k 0} {$k < $sites} {incr k} {
            dict set taken $index,[expr {$n + $k}] 1
        }
        set diode [odb::dbInst_create $block $master $name]
        [$diode findITerm A] connect [$iterm getNet]
        $diode setOrient $orient
        $diode setLocation [expr {$x0 + $n * $site}] $y0
        $diode setPlacementStatus FIRM
        incr made
    }
    global_connect
    utl::info FLW 119 "sram input diodes: [llength $pins] pins, $made fixed beside their pins, $left left to the legalizer"
}

# the pins that get a diode: sram inputs, and the standard-cell inputs on
# each sram output's net
proc ::roc_diode_targets {block} {
    set targets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lappend targets $iterm
            } elseif {[$iterm isOutputSignal]} {
                foreach sink [$net getITerms] {
                    set master [[$sink getInst] getMaster]
                    if {[$sink isInputSignal] && ![$master isBlock] && [$master getType] ne "CORE_ANTENNACELL"} {
                        lappend targets $sink
                    }
                }
            }
        }
    }
    return $targets
}

proc ::roc_diode_name {iterm} {
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    return "roc_diode_[string map {\\ {} [ _ ] _ / _ . _} $name]"
}

# the place of a pin: the middle of its shapes, in database units
proc ::roc_pin_place {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::roc_macro_diodes {block} {
    set master [[ord::get_db] findMaster $::roc_diode_master]
    if {$master eq "NULL"} {
        utl::error FLW 115 "no master $::roc_diode_master for the sram diodes"
    }
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$::roc_diode_reach * $dbu}]
    set width [$master getWidth]
    set made 0
    set joined 0
    set moved 0
    set placed {}
    set targets [::roc_diode_targets $block]
    foreach iterm $targets {
        set net [$iterm getNet]
        lassign [::roc_pin_place $iterm] px py
        set name [::roc_diode_name $iterm]
        set diode [$block findInst $name]
        if {$diode eq "NULL"} {
            set diode [odb::dbInst_create $block $master $name]
            [$diode findITerm A] connect $net
            $diode setLocation [expr {$px - $width / 2}] $py
            $diode setPlacementStatus PLACED
            lappend placed $diode
            incr made
            continue
        }
        set pin [$diode findITerm A]
        if {[$pin getNet] ne $net} {
            $pin disconnect
            $pin connect $net
            incr joined
        }
        lassign [::roc_pin_place $pin] dx dy
        if {![$diode isFixed] && abs($dx - $px) + abs($dy - $py) > $reach} {
            $diode setLocation [expr {$px - $width / 2}] $py
            $diode setPlacementStatus PLACED
            lappend placed $diode
            incr moved
        }
    }
    # a diode whose pin is gone (an sram output's sink removed by repair)
    # is taken out
    set named [dict create]
    foreach iterm $targets {
        dict set named [::roc_diode_name $iterm] 1
    }
    set removed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match roc_diode_* $name] && ![dict exists $named $name]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    global_connect
    utl::info FLW 116 "sram diodes: [llength $targets] pins, $made made, $joined joined again, $moved put back, $removed removed"
    return $placed
}

# distances from each pin to its diode after legalization, reported with
# the farthest pins
proc ::roc_diode_report {block} {
    set dbu [$block getDbUnitsPerMicron]
    set far {}
    set missing 0
    foreach iterm [::roc_diode_targets $block] {
        set diode [$block findInst [::roc_diode_name $iterm]]
        if {$diode eq "NULL" || [[$diode findITerm A] getNet] ne [$iterm getNet]} {
            incr missing
            continue
        }
        lassign [::roc_pin_place $iterm] px py
        lassign [::roc_pin_place [$diode findITerm A]] dx dy
        lappend far [list [expr {(abs($dx - $px) + abs($dy - $py)) / double($dbu)}] \
            "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set far [lsort -real -decreasing -index 0 $far]
    foreach entry [lrange $far 0 4] {
        utl::info FLW 117 [format "sram diode %.1f um from %s" {*}$entry]
    }
    if {$missing} {
        utl::error FLW 118 "$missing sram pins have no diode on their net"
    }
}
