foreach lib $::env(ROC_LIBS) {
    read_liberty $lib
}
read_db $::env(ROC_ODB)

# functional constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# parasitics
# a routed database comes with its extracted SPEF. Without one the wires
# are estimated from placement, and the delays are then estimates.
if {$::env(ROC_SPEF) ne ""} {
    read_spef $::env(ROC_SPEF)
    puts "link_sdf: extracted parasitics from $::env(ROC_SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts "link_sdf: parasitics estimated from placement (estimate)"
}

write_sdf -divider . -no_timestamp -digits 4 $::env(ROC_SDF)
