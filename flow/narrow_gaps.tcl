# fillers in the narrow gaps left beside the placement blockages' boxes
# roc_route_changes places the fillers with the partial placement blockages
# back over their boxes, so a box's rows stay empty for the chip's active
# fill; the routing stages legalize with the boxes out, though, so a cell
# can stand just inside a box's edge, and the site between it and a cell
# outside is left empty. A cell's NWell reaches 0.24 um past its edge, so a
# gap of two sites (0.96 um) leaves 0.48 um between the NWells of its
# neighbours, against the rule NW.b's 0.62 um; one site merges them and
# three leave 0.96 um. Every gap of one or two sites between two core cells
# of a row takes sg13g2_fill_1 or sg13g2_fill_2 in the row's orientation,
# and the gaps of three sites or more stay empty as the boxes want them.
proc ::roc_fill_narrow_gaps {block} {
    set db [ord::get_db]
    set fill(1) [$db findMaster sg13g2_fill_1]
    set fill(2) [$db findMaster sg13g2_fill_2]
    if {$fill(1) eq "NULL" || $fill(2) eq "NULL"} {
        utl::error FLW 111 "the filler masters sg13g2_fill_1 and sg13g2_fill_2 are not loaded"
    }
    set rows [dict create]
    foreach row [$block getRows] {
        set site [$row getSite]
        dict set rows [lindex [$row getOrigin] 1] [list [$row getOrient] [$site getWidth]]
    }
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {![string match CORE* [[$inst getMaster] getType]] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set count 0
    dict for {y spans} $cells {
        if {![dict exists $rows $y]} {
            utl::error FLW 112 "core cells at y [expr {$y / double([$block getDbUnitsPerMicron])}] um stand on no row"
        }
        lassign [dict get $rows $y] orient width
        set spans [lsort -integer -index 0 $spans]
        for {set i 1} {$i < [llength $spans]} {incr i} {
            set x [lindex $spans [expr {$i - 1}] 1]
            set gap [expr {[lindex $spans $i 0] - $x}]
            if {$gap <= 0 || $gap >= 3 * $width} {
                continue
            }
            if {$gap % $width != 0} {
                utl::error FLW 113 "a gap of $gap database units at x $x, y $y is not a whole number of sites"
            }
            set inst [odb::dbInst_create $block $fill([expr {$gap / $width}]) FILLER_GAP_$count]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr count
        }
    }
    utl::info FLW 114 "$count narrow gaps took a filler"
    return $count
}
