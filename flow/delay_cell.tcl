# delay cell in front of one register pin
# the cell lies at its register's place for detailed placement to legalize,
# and takes over the pin's net, the pin getting a new net of its own
proc ::roc_insert_delay_cell {block iterm name net_name} {
    set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    set delay [odb::dbInst_create $block $master $name]
    $delay setLocation {*}[[$iterm getInst] getLocation]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect [$iterm getNet]
    set net [odb::dbNet_create $block $net_name]
    [$delay findITerm X] connect $net
    $iterm connect $net
}
