# pins of every signal net and their cells' places, so that the nets whose
# pins changed or moved in an edit can be found and routed again
proc ::roc_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
    }
    return [lsort $pins]
}

proc ::roc_pin_snapshot {block} {
    set snapshot [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set snapshot [$net getName] [::roc_net_pins $net]
        }
    }
    return $snapshot
}

# nets whose pins changed or moved, and every net of the given cells, lose
# their wires. The count includes nets whose wires an earlier command in the
# session has already taken, since the resizer and the global router's
# incremental mode remove those of the nets they edit.
proc ::roc_unroute_changes {block snapshot {cells {}}} {
    set changed [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [::roc_net_pins $net]} {
            dict set changed $name $net
        }
    }
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] $net
            }
        }
    }
    dict for {name net} $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [dict size $changed]
}

# rows cleared for the edits
# the fillers come out so that new and moved cells and diodes find room,
# and so do the placement blockages that held global placement out of the
# band above the row-axis srams and half out of the channel mouths. The
# legalizer keeps every cell out of them, so the band's rows stay empty and
# the row above it full. On flow-kit-1's chip a hold buffer input at the
# band's north edge, at the end of a 460 um metal2 wire across it, broke
# the antenna rule in every round, because each of its 23 diodes found its
# place 35 to 95 um away, where it did not relieve that wire. Each
# blockage's box, maximum density and kind is kept for roc_route_changes:
# from the blockages themselves on the routing stage's database, and from
# the block's property roc_blockages on the databases that this file's
# stages write, which hold the blockages no more.
proc ::roc_clear_rows {block} {
    remove_fillers
    set ::roc_held_blockages {}
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] > 0} {
            set box [$blockage getBBox]
            lappend ::roc_held_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$blockage getMaxDensity] [$blockage isSoft]]
            odb::dbBlockage_destroy $blockage
        }
    }
    set kept [odb::dbStringProperty_find $block roc_blockages]
    if {$kept ne "NULL"} {
        if {[llength $::roc_held_blockages]} {
            utl::error FLW 74 "partial placement blockages and the property roc_blockages on one database"
        }
        set ::roc_held_blockages [$kept getValue]
    }
}

# new routing of the nets whose wires were destroyed
# Three antenna rounds left one net of 4 over the limit after the
# post-route repair, so up to six are allowed. The blockages that
# roc_clear_rows took out come back before the fillers: filler placement
# leaves their rows empty, and the chip's active fill needs that room.
# With the band's rows filled, the two 800 um windows over the band's west
# half read 24.18% and 24.31% active against the minimum of 25% (rule
# AFil.g2, run release-t2), where release 1.0's chip left them to the
# active fill. Cells and diodes placed in them meanwhile stay, so the
# blockages go again once the fillers are placed, and the database keeps
# their boxes in the property roc_blockages: with the blockages over those
# cells, the ECO stage's placement check and sign-off's found them outside
# the rows (DPL-0033, and 22 cells in signoff-17b).
proc ::roc_route_changes {drc_report} {
    if {![info exists ::roc_held_blockages]} {
        utl::error FLW 73 "the rows were not cleared by roc_clear_rows before the routing of changed nets"
    }
    set block [ord::get_db_block]
    global_route -end_incremental
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    set rounds 0
    while {[check_antennas] && $rounds < 6} {
        repair_antennas
        detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
        incr rounds
    }
    set held {}
    foreach box $::roc_held_blockages {
        lassign $box x0 y0 x1 y1 density soft
        set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        $blockage setMaxDensity $density
        if {$soft} {
            $blockage setSoft
        }
        lappend held $blockage
    }
    filler_placement $::env(FILL_CELLS)
    foreach blockage $held {
        odb::dbBlockage_destroy $blockage
    }
    set kept [odb::dbStringProperty_find $block roc_blockages]
    if {$kept eq "NULL"} {
        odb::dbStringProperty_create $block roc_blockages $::roc_held_blockages
    } else {
        $kept setValue $::roc_held_blockages
    }
    global_connect
}
