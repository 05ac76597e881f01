# delay cell in front of one register or macro pin
# the cell lies at the pin for detailed placement to legalize, and takes
# over the pin's net, the pin getting a new net of its own. An SRAM's origin
# lies up to 700 um from its pins, and a delay cell left there broke the
# SRAM's slew limit by up to 1.8 ns.
proc ::roc_insert_delay_cell {block iterm name net_name} {
    set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    set delay [odb::dbInst_create $block $master $name]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect [$iterm getNet]
    set net [odb::dbNet_create $block $net_name]
    [$delay findITerm X] connect $net
    $iterm connect $net
}
