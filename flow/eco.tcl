source [file join [file dirname [info script]] routed_session.tcl]
set block [roc_open_routed $::env(ROC_ODB) $::env(ROC_SPEF)]

# slow sram inputs
# the post-route repair left long nets into sram pins over the macros'
# slew limit on the extracted wires. Their drivers are buffers, which are
# swapped for the 8x size. The bound keeps 20% below the inputs' slow
# corner limit of 0.595 ns, for the maximum RC of sign-off.
set bound [expr {0.8 * 0.5952}]
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set swapped {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[get_property $pin slew_max] <= $bound} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_inst [$driver getInst]
        if {[string match {sg13g2_buf_[124]} [[$driver_inst getMaster] getName]]
            && [lsearch -exact $swapped $driver_inst] < 0} {
            utl::info FLW 80 "[[$driver_inst getMaster] getName] [$driver_inst getName] drives [$inst getName]/[[$iterm getMTerm] getName] at [format %.3f [get_property $pin slew_max]] ns"
            lappend swapped $driver_inst
        }
    }
}

# loaded sram outputs
# sign-off extracts at the maximum RC and read 65.6 fF on a data output of
# a column SRAM (signoff-19), over the 64 fF that the kit's SRAM Liberty
# allows at the slow corner. An output whose net carries more than 80% of
# that on this session's parasitics gets a buffer at its pin, which takes
# over the net, so that the SRAM drives only the buffer.
set load_bound [expr {0.8 * 64e-15}]
set scene [sta::cmd_scene]
set loaded {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set load [[get_nets -of_objects [get_pins $name]] capacitance $scene max]
        if {$load > $load_bound} {
            utl::info FLW 109 "$name drives [format %.1f [expr {$load * 1e15}]] fF"
            lappend loaded $iterm
        }
    }
}

# the edits, with every cell that keeps its size held in place
source [file join [file dirname [info script]] route_changes.tcl]
set before [roc_pin_snapshot $block]
set sizes [dict create]
foreach inst [$block getInsts] {
    dict set sizes [$inst getName] [[$inst getMaster] getName]
}
roc_clear_rows $block
source [file join [file dirname [info script]] routing_layers.tcl]
global_route -start_incremental
foreach inst $swapped {
    $inst swapMaster $strong
}
utl::info FLW 81 "[llength $swapped] sram input drivers took the 8x size"

set output_buffers {}
foreach iterm $loaded {
    set count [expr {[llength $output_buffers] + 1}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] sram_output_buffer_$count]
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [$iterm getNet]
    set pin_net [odb::dbNet_create $block sram_output_net_$count]
    $iterm connect $pin_net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm X] connect $net
    lappend output_buffers $buffer
}
global_connect
utl::info FLW 110 "[llength $output_buffers] sram outputs took a buffer"

# setup at the slow corner
# sign-off read the column store's next read group 0.40 ns worse than this
# session does (run signoff-4: -0.0074 ns against +0.39 ns here), since it
# times at the maximum RC with its own extraction. Setup is therefore
# repaired to a margin of 0.5 ns here, by sizing up and pin swaps only, so
# that no cell is added and every net keeps its extracted wires.
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
repair_timing -setup -setup_margin 0.5 -repair_tns 100 -match_cell_footprint \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
report_worst_slack -max
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $sizes $name] && [dict get $sizes $name] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
utl::info FLW 83 "[llength $resized] cells changed size"

# diodes of the sram pins: the output buffers take the sram outputs' sinks
source [file join [file dirname [info script]] diodes.tcl]
set moved [concat $resized $output_buffers [roc_macro_diodes $block]]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement
roc_diode_report $block

# wires of the resized cells' nets, whose pin shapes changed, and of the
# nets whose pins changed or moved
set rerouted [roc_unroute_changes $block $before $moved]
utl::info FLW 82 "$rerouted nets to route again"
roc_route_changes $::env(REPORTS_DIR)/8_1_eco_drc.rpt
write_db $::env(ROC_ODB_OUT)
