source [file join [file dirname [info script]] routed_session.tcl]
set block [roc_open_routed $::env(ROC_ODB) $::env(ROC_SPEF)]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] hotspot_grid.tcl]

# hot spots of the run before this stage
# a tile is hot where its worst pin drop reaches 90% of its rail's worst.
# The straps run across the core through every column and row of hot
# tiles, from ring to ring, because the drop builds up along the whole
# path from the ring and a strap that stops short of it helps little.
set tile [expr {100 * $dbu}]
set hot {}
foreach {rail ground} {VDD 0 VSS 1} {
    set tiles [roc_hot_tiles $::env(ROC_IR_BEFORE)/$rail.voltage.csv $ground 1.2 $dbu $tile 0.9]
    utl::info FLW 90 "$rail: [llength $tiles] hot tiles of 100 um"
    lappend hot {*}$tiles
}
if {[llength $hot] == 0} {
    utl::error FLW 91 "no hot tile in $::env(ROC_IR_BEFORE)"
}
set columns [lsort -integer -unique [lmap spot $hot {lindex $spot 0}]]
set rows [lsort -integer -unique [lmap spot $hot {lindex $spot 1}]]
set vertical_span [list [expr {[lindex $columns 0] * $tile}] [expr {([lindex $columns end] + 1) * $tile}]]
set horizontal_span [list [expr {[lindex $rows 0] * $tile}] [expr {([lindex $rows end] + 1) * $tile}]]
utl::info FLW 92 "straps over x [lmap v $vertical_span {expr {$v / $dbu}}] um, y [lmap v $horizontal_span {expr {$v / $dbu}}] um"

# signal wires and the other net's supply shapes, which a via stack must clear
utl::info FLW 106 "[roc_obstacles $block] bins of 20 um hold the shapes that a via stack must clear"

# the channel between the two rows of candidate srams, whose metal5 the
# srams' fan-in needs
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x16_c2_bm_bist"} {
        lappend sram_bottoms [[$inst getBBox] yMin]
        lappend sram_tops [[$inst getBBox] yMax]
    }
}
set channel_low [tcl::mathfunc::min {*}$sram_tops]
set channel_high [tcl::mathfunc::max {*}$sram_bottoms]
set channel_stacks 0

# straps
# each new strap sits a quarter pitch (12.6 um) beside a stripe of its own
# net, in the middle of the gap to the other net's stripe, at the width of
# the grid's stripes so that the grid's own via arrays serve it
set stacks 0
set macro_vias 0
set skipped 0
set strap_count 0
set straps_cut 0
set straps_dropped 0
# the straps keep twice the layer's spacing from every supply shape that
# was there before them, such as the pads' feeds into the ring
foreach layer {TopMetal1 TopMetal2} {
    set shapes($layer) [roc_layer_shapes $block $layer]
    set clearance($layer) [expr {2 * [[$tech findLayer $layer] getSpacing]}]
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wire [lindex [$net getSWires] 0]
    # the net's stripes and ring sides on both layers, from before its straps
    set stripes [dict create \
        vertical [roc_stripes $net TopMetal1 vertical] vertical_ring [roc_stripes $net TopMetal1 ring] \
        horizontal [roc_stripes $net TopMetal2 horizontal] horizontal_ring [roc_stripes $net TopMetal2 ring]]
    set offset [expr {round(12.6 * $dbu)}]
    foreach axis {vertical horizontal} layer {TopMetal1 TopMetal2} {
        lassign [roc_axis_straps $wire $axis $stripes [set ${axis}_span] $offset $shapes($layer) $clearance($layer)] \
            new_$axis cut dropped
        incr straps_cut $cut
        incr straps_dropped $dropped
    }
    incr strap_count [expr {[llength $new_vertical] + [llength $new_horizontal]}]
    utl::info FLW 93 "$net_name: [llength $new_vertical] TopMetal1 and [llength $new_horizontal] TopMetal2 straps"

    # topmetal1 to topmetal2 wherever a new strap crosses its net: each
    # new upright strap with every horizontal stripe, ring side and new
    # strap, and each new horizontal strap with the old upright stripes and
    # ring sides
    set crossings [roc_cross_vias $block $wire via6_7 $new_vertical \
        [concat [dict get $stripes horizontal] [dict get $stripes horizontal_ring] $new_horizontal]]
    incr crossings [roc_cross_vias $block $wire via6_7 \
        [concat [dict get $stripes vertical] [dict get $stripes vertical_ring]] $new_horizontal]
    utl::info FLW 94 "$net_name: $crossings TopVia2 arrays"

    # stacks down to the metal1 rails, where no signal wire or via is in the way
    set rails [roc_stripes $net Metal1 rail]
    foreach strap $new_vertical {
        lassign $strap x0 - x1 -
        foreach rail $rails {
            lassign $rail rx0 ry0 rx1 ry1
            if {$rx0 > $x0 || $rx1 < $x1} {
                continue
            }
            set site [list $x0 $ry0 $x1 $ry1]
            if {[roc_stack_blocked $site $net_name]} {
                incr skipped
                continue
            }
            foreach level {via1_2 via2_3 via3_4 via4_5 via5_6} {
                roc_via $block $wire $level $site
            }
            incr stacks
            if {$ry0 > $channel_low && $ry1 < $channel_high} {
                incr channel_stacks
            }
        }
    }

    # topmetal1 onto the srams' metal5 straps
    incr macro_vias [roc_cross_vias $block $wire via5_6 $new_vertical [roc_stripes $net Metal5 macro]]
}
utl::info FLW 95 "$strap_count straps ($straps_cut cut back, $straps_dropped left out), $stacks via stacks to metal1, $skipped stack sites left for signal wires, $macro_vias TopVia1 arrays onto sram straps"
utl::info FLW 105 "$channel_stacks via stacks in the channel between the candidate srams, [format %.1f [expr {($channel_high - $channel_low) / double($dbu)}]] um high, each with a metal5 pad of 3 um across two tracks; no metal5 strap is added"

# clock buffers that mark the spots
# the clock buffers that hold a hot tile's worst pin, and the clock pad's
# own buffers near it, are padded and placed again with every other cell
# held, so that their current spreads over more rail
set pad_box [[$block findInst u_pad_clk] getBBox]
set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set marks [lsort -unique [lmap spot $hot {lindex $spot 2}]]
set spread {}
foreach inst [roc_clock_buffers $block] {
    lassign [roc_center $inst] x y
    if {[lsearch -exact $marks [$inst getName]] >= 0
        || (hypot($x - $pad_x, $y - $pad_y) < 250 * $dbu && [roc_fed_by $inst u_pad_clk])} {
        lappend spread $inst
    }
}
utl::info FLW 96 "[llength $spread] clock buffers to spread"

source [file join [file dirname [info script]] route_changes.tcl]
set before [roc_pin_snapshot $block]
set places [dict create]
foreach inst $spread {
    dict set places [$inst getName] [$inst getLocation]
}
roc_clear_rows $block
source [file join [file dirname [info script]] routing_layers.tcl]
global_route -start_incremental

set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $spread $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
# a buffer that finds no room within the displacement keeps its place
proc roc_spread {insts places} {
    set cells [get_cells [lmap inst $insts {$inst getName}]]
    set_placement_padding -instances $cells -left 2 -right 2
    set failed [catch {detailed_placement -max_displacement {60 30}}]
    set_placement_padding -instances $cells -left 0 -right 0
    if {$failed} {
        foreach inst $insts {
            $inst setLocation {*}[dict get $places [$inst getName]]
        }
    }
    return [expr {!$failed}]
}
if {![roc_spread $spread $places]} {
    foreach inst $spread {
        if {![roc_spread [list $inst] $places]} {
            utl::info FLW 104 "[$inst getName] finds no room and keeps its place"
        }
    }
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

set moved {}
foreach inst $spread {
    if {[dict get $places [$inst getName]] ne [$inst getLocation]} {
        lappend moved $inst
        utl::info FLW 97 "[$inst getName] moved from [dict get $places [$inst getName]] to [$inst getLocation]"
    }
}
utl::info FLW 98 "[llength $moved] clock buffers moved"

# wires of the moved buffers' nets
set rerouted [roc_unroute_changes $block $before]
utl::info FLW 99 "$rerouted nets to route again"
roc_route_changes $::env(REPORTS_DIR)/9_1_hotspot_drc.rpt

# this stage writes the database that sign-off reads, and every stage before
# it takes its fillers out again, so the narrow gaps are filled here
source [file join [file dirname [info script]] narrow_gaps.tcl]
roc_fill_narrow_gaps $block
global_connect
check_placement
source [file join [file dirname [info script]] diodes.tcl]
roc_diode_report $block
write_db $::env(ROC_ODB_OUT)
