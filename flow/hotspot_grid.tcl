# tiles whose worst pin drop reaches a fraction of the rail's worst, with
# that pin's cell, from sign-off's voltage file of a rail; filler cells draw
# nothing and are left out
proc ::roc_hot_tiles {path ground supply dbu tile fraction} {
    set file [open $path]
    gets $file header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        utl::error FLW 100 "$path: header $header"
    }
    set worst [dict create]
    set worst_pin [dict create]
    set rail_worst -1.0
    set line_number 1
    while {[gets $file line] >= 0} {
        incr line_number
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]
            || ![string is double -strict [lindex $fields 3]] || ![string is double -strict [lindex $fields 4]]} {
            utl::error FLW 101 "$path:$line_number: unparsed line $line"
        }
        if {[string match FILLER_* [lindex $fields 0]]} {
            continue
        }
        set volts [lindex $fields 5]
        set drop [expr {$ground ? $volts : $supply - $volts}]
        set key [list [expr {int([lindex $fields 3] * $dbu) / $tile}] [expr {int([lindex $fields 4] * $dbu) / $tile}]]
        if {![dict exists $worst $key] || [dict get $worst $key] < $drop} {
            dict set worst $key $drop
            dict set worst_pin $key [lindex $fields 0]
        }
        if {$drop > $rail_worst} {
            set rail_worst $drop
        }
    }
    close $file
    if {$rail_worst <= 0} {
        utl::error FLW 102 "$path: no pin with a drop"
    }
    set hot {}
    dict for {key drop} $worst {
        if {$drop >= $fraction * $rail_worst} {
            lappend hot [list {*}$key [dict get $worst_pin $key]]
        }
    }
    return $hot
}

# supply shapes of a net on one layer: the grid's stripes, the core ring's
# sides or the metal1 rails
proc ::roc_stripes {net layer kind} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set long [expr {1000 * $dbu}]
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            set dx [expr {[$box xMax] - [$box xMin]}]
            set dy [expr {[$box yMax] - [$box yMin]}]
            switch $kind {
                vertical { set match [expr {$dx <= 5 * $dbu && $dy > $long}] }
                horizontal { set match [expr {$dy <= 5 * $dbu && $dx > $long}] }
                ring { set match [expr {($dx >= 8 * $dbu && $dy > $long) || ($dy >= 8 * $dbu && $dx > $long)}] }
                rail { set match [expr {$dy < $dbu && $dx > $dy}] }
                macro { set match [expr {$dy <= 2 * $dbu && $dx > 20 * $dbu}] }
            }
            if {$match} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

proc ::roc_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x0 >= $x1 || $y0 >= $y1} {
        return ""
    }
    return [list $x0 $y0 $x1 $y1]
}

# every supply shape on a layer, of either net: stripes, ring sides and
# the pads' feeds into the ring
proc ::roc_layer_shapes {block layer} {
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $shapes
}

# a strap kept clear of the layer's other shapes
# along is the strap's long axis, x or y. A shape within the clearance of
# the strap cuts it back from the nearer end; the strap then ends on the
# outer edges of the stripes of its net that it still crosses (crossed, on
# the layer below or above), so that each end meets a whole via array.
# Returns the strap, cut or not, or "" where no such stripe is left.
proc ::roc_clear_strap {strap along shapes clearance crossed} {
    set lo_i [expr {$along eq "y" ? 1 : 0}]
    set hi_i [expr {$lo_i + 2}]
    lassign $strap sx0 sy0 sx1 sy1
    set lo [lindex $strap $lo_i]
    set hi [lindex $strap $hi_i]
    set mid [expr {($lo + $hi) / 2}]
    set cut 0
    foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        if {$x0 >= $sx1 + $clearance || $x1 <= $sx0 - $clearance || $y0 >= $sy1 + $clearance || $y1 <= $sy0 - $clearance} {
            continue
        }
        set c0 [lindex $shape $lo_i]
        set c1 [lindex $shape $hi_i]
        if {$c0 + $c1 < 2 * $mid} {
            set lo [expr {max($lo, $c1 + $clearance)}]
        } else {
            set hi [expr {min($hi, $c0 - $clearance)}]
        }
        set cut 1
    }
    if {!$cut} {
        return $strap
    }
    set end_lo ""
    set end_hi ""
    foreach stripe $crossed {
        set c0 [lindex $stripe $lo_i]
        set c1 [lindex $stripe $hi_i]
        if {$c0 >= $lo && $c1 <= $hi} {
            if {$end_lo eq "" || $c0 < $end_lo} {
                set end_lo $c0
            }
            if {$end_hi eq "" || $c1 > $end_hi} {
                set end_hi $c1
            }
        }
    }
    if {$end_lo eq "" || $end_lo >= $end_hi} {
        return ""
    }
    lset strap $lo_i $end_lo
    lset strap $hi_i $end_hi
    return $strap
}

# new straps of a net on one layer
# each sits offset beside one of the net's stripes (along is their long
# axis) whose centre then falls within span, at the stripe's width, so that
# the grid's own via arrays serve it. shapes are the layer's supply shapes
# before the stage, which the straps keep clear of by the clearance.
# Returns the straps made, and the counts cut back and left out.
proc ::roc_add_straps {wire layer stripes along span offset shapes clearance crossed} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set lo_i [expr {$along eq "y" ? 0 : 1}]
    set hi_i [expr {$lo_i + 2}]
    set made {}
    set cut 0
    set dropped 0
    foreach stripe $stripes {
        set c0 [lindex $stripe $lo_i]
        set c1 [lindex $stripe $hi_i]
        set center [expr {($c0 + $c1) / 2 + $offset}]
        if {$center < [lindex $span 0] || $center > [lindex $span 1]} {
            continue
        }
        set half [expr {($c1 - $c0) / 2}]
        set strap $stripe
        lset strap $lo_i [expr {$center - $half}]
        lset strap $hi_i [expr {$center + $half}]
        set clear [roc_clear_strap $strap $along $shapes $clearance $crossed]
        set at [format %.2f [expr {$center / double($dbu)}]]
        if {$clear eq ""} {
            utl::info FLW 108 "[[$wire getNet] getName] $layer strap at $at um left out: no stripe of its net is clear of the other shapes"
            incr dropped
            continue
        }
        if {$clear ne $strap} {
            set ends [lmap i [list [expr {1 - $lo_i}] [expr {3 - $lo_i}]] {format %.2f [expr {[lindex $clear $i] / double($dbu)}]}]
            utl::info FLW 107 "[[$wire getNet] getName] $layer strap at $at um cut back to $ends um, clear of a shape within [format %.2f [expr {$clearance / double($dbu)}]] um"
            incr cut
        }
        odb::dbSBox_create $wire [[ord::get_db_tech] findLayer $layer] {*}$clear STRIPE
        lappend made $clear
    }
    return [list $made $cut $dropped]
}

# new straps of a net along one axis: upright on TopMetal1 (vertical) or
# horizontal on TopMetal2, within the span of hot tiles on the other axis.
# stripes holds the net's stripes and ring sides on both layers from
# before the stage; a strap that is cut back ends on those of the other
# layer. Returns what roc_add_straps returns.
proc ::roc_axis_straps {wire axis stripes span offset shapes clearance} {
    set layer [dict get {vertical TopMetal1 horizontal TopMetal2} $axis]
    set along [dict get {vertical y horizontal x} $axis]
    set other [dict get {vertical horizontal horizontal vertical} $axis]
    return [roc_add_straps $wire $layer [dict get $stripes $axis] $along $span $offset $shapes $clearance \
        [concat [dict get $stripes $other] [dict get $stripes ${other}_ring]]]
}

# a via array of the level wherever an upright shape crosses a horizontal
# one of the wire's net, on the layers that the level joins. Returns the
# count.
proc ::roc_cross_vias {block wire level uprights acrosses} {
    set count 0
    foreach upright $uprights {
        foreach across $acrosses {
            set overlap [roc_overlap $upright $across]
            if {$overlap ne ""} {
                roc_via $block $wire $level $overlap
                incr count
            }
        }
    }
    return $count
}

# one of the grid's own via arrays, found by its level and footprint
proc ::roc_find_via {block level dx dy} {
    foreach via [$block getVias] {
        if {[string match "${level}_${dx}_${dy}_*" [$via getName]]} {
            return $via
        }
    }
    utl::error FLW 103 "the grid has no $level array of $dx by $dy"
}

proc ::roc_rect_via {block level rect} {
    lassign $rect x0 y0 x1 y1
    set key "$level [expr {$x1 - $x0}] [expr {$y1 - $y0}]"
    if {![info exists ::roc_vias($key)]} {
        set ::roc_vias($key) [roc_find_via $block {*}$key]
    }
    return $::roc_vias($key)
}

proc ::roc_via {block wire level rect} {
    lassign $rect x0 y0 x1 y1
    odb::dbSBox_create $wire [roc_rect_via $block $level $rect] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

# shapes a via stack must keep clear of, binned by layer in 20 um squares
set ::roc_stack_layers {Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4 TopVia1}
set ::roc_bin [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]

proc ::roc_add_obstacle {layer rect owner} {
    if {[lsearch -exact $::roc_stack_layers $layer] < 0} {
        return
    }
    lassign $rect x0 y0 x1 y1
    for {set bx [expr {$x0 / $::roc_bin}]} {$bx <= $x1 / $::roc_bin} {incr bx} {
        for {set by [expr {$y0 / $::roc_bin}]} {$by <= $y1 / $::roc_bin} {incr by} {
            lappend ::roc_obstacle_bins($layer,$bx,$by) [list {*}$rect $owner]
        }
    }
}

proc ::roc_add_via_obstacles {via x y owner} {
    foreach box [$via getBoxes] {
        roc_add_obstacle [[$box getTechLayer] getName] \
            [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]] $owner
    }
}

proc ::roc_obstacles {block} {
    array unset ::roc_obstacle_bins
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} {
            foreach wire [$net getSWires] {
                foreach box [$wire getWires] {
                    if {[$box isVia]} {
                        set via [$box getBlockVia]
                        if {$via eq "NULL"} {
                            set via [$box getTechVia]
                        }
                        lassign [$box getViaXY] x y
                        roc_add_via_obstacles $via $x $y $name
                    } else {
                        roc_add_obstacle [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $name
                    }
                }
            }
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $decoder begin $wire
        set previous ""
        set layer ""
        set width 0
        while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set previous ""
            } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set previous [$wire getCoord [$decoder getJunctionValue]]
            } elseif {$op == $::odb::dbWireDecoder_RULE} {
                set width [expr {max($width, [[$decoder getRule] getWidth])}]
            } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
                set point [lrange [$decoder getPoint] 0 1]
                if {$previous ne ""} {
                    set half [expr {$width / 2}]
                    lassign $previous x0 y0
                    lassign $point x1 y1
                    roc_add_obstacle [$layer getName] [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
                        [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]] $name
                }
                set previous $point
            } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
                set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                roc_add_via_obstacles $via {*}$previous $name
                set layer [$decoder getLayer]
                set width [$layer getWidth]
            } elseif {$op == $::odb::dbWireDecoder_RECT} {
                # the Tcl binding does not return a patch's corners, so a
                # patch is taken as a square of 1 um around its point
                lassign $previous x y
                set half [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 2}]
                roc_add_obstacle [$layer getName] [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] $name
            }
        }
    }
    return [array size ::roc_obstacle_bins]
}

# a stack of the grid's arrays from metal1 to topmetal1 on a rail site,
# checked against every other net's shapes with a clearance of twice the
# minimum spacing on metal and of a cut's spacing on the cuts
proc ::roc_stack_blocked {site net_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $site x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    foreach level {via1_2 via2_3 via3_4 via4_5 via5_6} {
        set via [roc_rect_via $block $level $site]
        foreach box [$via getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[lsearch -exact $::roc_stack_layers $layer] < 0} {
                continue
            }
            set clearance [expr {[string match Metal* $layer] ? 2 * [[$box getTechLayer] getSpacing] : round(0.3 * $dbu)}]
            set bx0 [expr {[$box xMin] + $x - $clearance}]
            set by0 [expr {[$box yMin] + $y - $clearance}]
            set bx1 [expr {[$box xMax] + $x + $clearance}]
            set by1 [expr {[$box yMax] + $y + $clearance}]
            for {set cx [expr {$bx0 / $::roc_bin}]} {$cx <= $bx1 / $::roc_bin} {incr cx} {
                for {set cy [expr {$by0 / $::roc_bin}]} {$cy <= $by1 / $::roc_bin} {incr cy} {
                    if {![info exists ::roc_obstacle_bins($layer,$cx,$cy)]} {
                        continue
                    }
                    foreach obstacle $::roc_obstacle_bins($layer,$cx,$cy) {
                        lassign $obstacle ox0 oy0 ox1 oy1 owner
                        if {$owner ne $net_name && $ox0 < $bx1 && $ox1 > $bx0 && $oy0 < $by1 && $oy1 > $by0} {
                            return 1
                        }
                    }
                }
            }
        }
    }
    return 0
}

# buffers of the clock tree, found by the nets they drive
proc ::roc_clock_buffers {block} {
    set buffers {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                lappend buffers $inst
                break
            }
        }
    }
    return $buffers
}

proc ::roc_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# whether a clock buffer's input is traced back through buffers to a pad
proc ::roc_fed_by {inst pad_name} {
    for {set step 0} {$step < 32} {incr step} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[$inst getName] eq $pad_name} {
            return 1
        }
    }
    return 0
}
