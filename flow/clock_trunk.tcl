set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# core clock net
# the clk port reaches the core through its input pad, whose p2c pin drives
# every core clock sink
set clock_pad NULL
foreach iterm [[$block findNet clk] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
        set clock_pad [$iterm getInst]
    }
}
if {$clock_pad eq "NULL"} {
    utl::error FLW 50 "no pad on the clk port"
}
set pad_pin [$clock_pad findITerm p2c]
set clock_net [$pad_pin getNet]

# srams and the inverted branch off the register tree
# the tree builder gives macros a tree of their own, which clocked the srams
# over a nanosecond before the registers, and it leaves an inverter on the
# root net. Both are hung on leaves of the register tree once it is built.
set ::held_clock_pins {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_inv_* [$master getName]]} {
        lappend ::held_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
utl::info FLW 51 "[llength $::held_clock_pins] clock pins held off the tree"

# trunk end
# the centre of the candidate sram cluster, in the channel between its rows
set cluster_x0 {}
set cluster_x1 {}
set row_axis_y0 {}
set column_axis_y1 {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[string match *u_cand_row.* [$inst getName]]} {
        set row_axis_y0 [um [$box yMin]]
    } elseif {[string match *u_cand_col.* [$inst getName]]} {
        set column_axis_y1 [um [$box yMax]]
    } else {
        continue
    }
    if {$cluster_x0 eq {} || [um [$box xMin]] < $cluster_x0} {
        set cluster_x0 [um [$box xMin]]
    }
    if {$cluster_x1 eq {} || [um [$box xMax]] > $cluster_x1} {
        set cluster_x1 [um [$box xMax]]
    }
}
set end_x [expr {($cluster_x0 + $cluster_x1) / 2.0}]
set end_y [expr {($row_axis_y0 + $column_axis_y1) / 2.0}]

# trunk start, inside the core edge below the pad
set core [$block getCoreArea]
set pin_box [$pad_pin getBBox]
set start_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set start_y [expr {[um [$core yMax]] - 10.0}]

# buffer places
# evenly along an L from the start straight south to the height of the
# trunk end, then west along the channel to the end. The L enters the
# channel at its east mouth and never crosses a row of srams, whose gaps
# are full of their own signals. A place that falls on a macro or its
# keep-out moves across it to the nearer free side.
set segment_length 450.0
set trunk_length [expr {abs($start_x - $end_x) + abs($start_y - $end_y)}]
set buffer_count [expr {int(ceil($trunk_length / $segment_length))}]
set keep_out 15.0
set places {}
for {set index 0} {$index <= $buffer_count} {incr index} {
    set along [expr {$trunk_length * $index / double($buffer_count)}]
    if {$along <= abs($start_y - $end_y)} {
        set x $start_x
        set y [expr {$start_y - $along}]
    } else {
        set x [expr {$start_x - ($along - abs($start_y - $end_y))}]
        set y $end_y
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {[um [$box xMin]] - $keep_out}]
        set x1 [expr {[um [$box xMax]] + $keep_out}]
        set y0 [expr {[um [$box yMin]] - $keep_out}]
        set y1 [expr {[um [$box yMax]] + $keep_out}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set y [expr {$y - $y0 < $y1 - $y ? $y0 : $y1}]
        }
    }
    lappend places [list $x $y]
}

# trunk buffers and nets
# the pad drives the first buffer and the last drives every sink, so the
# trunk adds the same delay to every register
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {$iterm ne $pad_pin} {
        lappend sinks $iterm
    }
}
set ::clock_trunk_buffers {}
set ::clock_trunk_nets [list [$clock_net getName]]
set driver_net $clock_net
set index 0
foreach place $places {
    incr index
    lassign $place x y
    set buffer [odb::dbInst_create $block $buffer_master clk_trunk_buf_$index]
    set width [$buffer_master getWidth]
    set height [$buffer_master getHeight]
    $buffer setLocation [expr {[dbu $x] - $width / 2}] [expr {[dbu $y] - $height / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block clk_trunk_$index]
    $driver_net setSigType CLOCK
    [$buffer findITerm X] connect $driver_net
    lappend ::clock_trunk_buffers [$buffer getName]
    lappend ::clock_trunk_nets [$driver_net getName]
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $driver_net
}
set ::clock_trunk_tap [$driver_net getName]
global_connect

# trunk wiring
# double width and spacing on metal4 and metal5, which cross the power
# straps with the least resistance. The segment that passes the north fifo
# bank keeps the default rule, because it runs in the narrow margin between
# the bank and the east pads.
source [file join [file dirname [info script]] clock_rows.tcl]
set macros [::roc_macros $block]

create_ndr -name clock_trunk -width {Metal4 0.4 Metal5 0.4} -spacing {Metal4 0.42 Metal5 0.42}
set index 0
foreach net $::clock_trunk_nets {
    set crossing 0
    if {$index >= 1 && $index < [llength $places]} {
        lassign [lindex $places [expr {$index - 1}]] x0 y0
        lassign [lindex $places $index] x1 y1
        set crossing [::roc_span_meets_macro $macros [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    }
    if {!$crossing} {
        assign_ndr -ndr clock_trunk -net $net
    }
    incr index
}

# trunk buffers kept as built
# padding keeps neighbours a few sites away from each strong buffer, so its
# supply current spreads over more of the rail
foreach name $::clock_trunk_buffers {
    [$block findInst $name] setDoNotTouch 1
}
set_placement_padding -instances $::clock_trunk_buffers -left 4 -right 4

utl::info FLW 52 [format "clock trunk of %d buffers over %.0f um from (%.1f, %.1f) to (%.1f, %.1f)" \
    [llength $::clock_trunk_buffers] $trunk_length $start_x $start_y $end_x $end_y]

# tree builder below the trunk
# the trunk's own nets are left out, so the tree builder works from the tap
# down. Every other clock keeps a tree of its own behind its test clock mux.
# The builder's obstruction mode treats the whole sram cluster as one
# blockage and moved the leaf buffers of channel registers below the lower
# row, so it is switched off and legalization moves buffers off the srams.
# Its wider rule on the upper tree is left off, because global routing
# could not fit double-spaced clock wires through the gaps between srams.
set tree_nets [list $::clock_trunk_tap]
foreach inst [$block getInsts] {
    if {[string match *_clk_mux.u_cell [$inst getName]]} {
        lappend tree_nets [[[$inst findITerm X] getNet] getName]
    }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -no_obstruction_aware -apply_ndr none \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -clk_nets $tree_nets]
