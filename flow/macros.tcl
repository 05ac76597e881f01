set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set row [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]

proc on_sites {x} {
    global core_x0 site_width
    return [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
}

proc on_rows {y} {
    global core_y0 row_height
    return [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
}

proc macros_of {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc size_of {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# candidate srams, one row per axis, slot 0 at the west end
set row_axis [macros_of RM_IHPSG13_1P_256x16_c2_bm_bist *u_cand_row.*]
set column_axis [macros_of RM_IHPSG13_1P_256x16_c2_bm_bist *u_cand_col.*]
set fifo_banks [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist *u_out_fifo.*]
if {[llength $row_axis] != [llength $column_axis] || [llength $row_axis] == 0 || [llength $fifo_banks] != 2} {
    utl::error FLW 10 "expected equal sram rows and two fifo banks, found [llength $row_axis], [llength $column_axis] and [llength $fifo_banks]"
}

# cluster geometry
# the strip east of the cluster holds the fifo controller and the output
# link, and the channel between the rows holds the coincidence array
set sram_gap 20.0
set channel_target 450.0
set strip_width 360.0
set fifo_clearance 40.0
lassign [size_of [lindex $row_axis 0]] sram_width sram_height
lassign [size_of [lindex $fifo_banks 0]] fifo_width fifo_height

# a pitch of whole sites keeps every macro on the placement grid
set sram_pitch [expr {ceil(($sram_width + $sram_gap) / $site_width) * $site_width}]
set cluster_width [expr {($sram_pitch * ([llength $row_axis] - 1)) + $sram_width}]
set cluster_x0 [on_sites [expr {$core_x1 - $strip_width - $cluster_width}]]

# the row spacing is a whole number of rows, so both rows sit on the row grid
set row_spacing [expr {ceil(($sram_height + $channel_target) / $row_height) * $row_height}]
set channel [expr {$row_spacing - $sram_height}]
set core_centre_y [expr {($core_y0 + $core_y1) / 2.0}]
set column_axis_y [on_rows [expr {$core_centre_y - $channel / 2.0 - $sram_height}]]
set row_axis_y [expr {$column_axis_y + $row_spacing}]

# row axis pins face down into the channel, column axis pins face up
set slot 0
foreach name $row_axis {
    set x [expr {$cluster_x0 + $slot * $sram_pitch}]
    place_macro -macro_name $name -location [list $x $row_axis_y] -orientation R0
    incr slot
}
set slot 0
foreach name $column_axis {
    set x [expr {$cluster_x0 + $slot * $sram_pitch}]
    place_macro -macro_name $name -location [list $x $column_axis_y] -orientation MX
    incr slot
}

# fifo banks at the ends of the strip, pins facing the strip
# one site of margin, because place_macro may shift a macro by up to a
# site to put its pins on the routing tracks
set fifo_x [on_sites [expr {$core_x1 - $fifo_width - 2 * $site_width}]]
set north_fifo_y [on_rows [expr {$row_axis_y + $sram_height + $fifo_clearance}]]
set south_fifo_y [on_rows [expr {$column_axis_y - $fifo_clearance - $fifo_height}]]
place_macro -macro_name [lindex $fifo_banks 0] -location [list $fifo_x $north_fifo_y] -orientation R0
place_macro -macro_name [lindex $fifo_banks 1] -location [list $fifo_x $south_fifo_y] -orientation MX

# keep-outs
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x_dbu [expr {round($halo_x * $dbu)}]
set halo_y_dbu [expr {round($halo_y * $dbu)}]
foreach name [concat $row_axis $column_axis $fifo_banks] {
    set inst [$block findInst $name]
    $inst setPlacementStatus LOCKED
    odb::dbBox_create $inst $halo_x_dbu $halo_y_dbu $halo_x_dbu $halo_y_dbu
}

# blockages follow the macros where place_macro put them on the tracks
proc edge_of {name side} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[$box $side] / double($dbu)}]
}
set cluster_x0 [edge_of [lindex $row_axis 0] xMin]
set cluster_x1 [edge_of [lindex $row_axis end] xMax]
set fifo_x [edge_of [lindex $fifo_banks 0] xMin]

# pockets between the fifo banks and the cluster's east corners are too
# short for useful rows, so they are blocked but for the two rows beside
# the bank's keep-out, which hold the diodes of the bank's pins beside the
# pocket (see diodes.tcl)
set diode_rows [expr {2 * $row_height}]
create_blockage -region [list $fifo_x [expr {$row_axis_y + $sram_height}] \
    [expr {$cluster_x1 + $halo_x}] [expr {$north_fifo_y - $halo_y - $diode_rows}]]
create_blockage -region [list $fifo_x [expr {$south_fifo_y + $fifo_height + $halo_y + $diode_rows}] \
    [expr {$cluster_x1 + $halo_x}] $column_axis_y]

# channel mouths
# both ends of the channel carry the fan-in and fan-out of the array, so
# the placer keeps them half empty for the router
set mouth_depth 40.0
set channel_y0 [expr {$column_axis_y + $sram_height + $halo_y}]
set channel_y1 [expr {$row_axis_y - $halo_y}]
create_blockage -region [list $cluster_x0 $channel_y0 [expr {$cluster_x0 + $mouth_depth}] $channel_y1] \
    -max_density 50
create_blockage -region [list [expr {$cluster_x1 - $mouth_depth}] $channel_y0 $cluster_x1 $channel_y1] \
    -max_density 50

# band above the row-axis srams
# cells there reach the channel only through the 20 um gaps between the
# srams, and placement filled it with resolver and packer logic, whose
# wires saturated the gaps and drove clock and data around the cluster.
# The band is held almost empty so that logic stays in the channel and
# the east strip.
set band_depth 300.0
create_blockage -region [list $cluster_x0 [expr {$row_axis_y + $sram_height + $halo_y}] \
    $fifo_x [expr {$row_axis_y + $sram_height + $halo_y + $band_depth}]] -max_density 10

utl::info FLW 11 [format "sram cluster at x %.2f to %.2f, rows at y %.2f and %.2f, channel %.2f um" \
    $cluster_x0 $cluster_x1 $column_axis_y $row_axis_y $channel]
utl::info FLW 12 [format "fifo banks at x %.2f, y %.2f and %.2f" $fifo_x $north_fifo_y $south_fifo_y]
