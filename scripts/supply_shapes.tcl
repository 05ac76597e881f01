# every supply shape and cell place of a database, one per line and
# sorted, so that two runs of a stage can be compared with diff
read_db $::env(ROC_ODB)
set block [ord::get_db_block]
set lines {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
                lappend lines "via [$net getName] $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            } else {
                lappend lines "shape [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}
foreach inst [$block getInsts] {
    lappend lines "cell [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
set out [open $::env(ROC_SHAPES) w]
puts $out [join [lsort $lines] \n]
close $out
puts "supply_shapes: [llength $lines] lines in $::env(ROC_SHAPES)"
