# new routing of the nets whose wires were destroyed
# the fillers come out before the edits so that diodes find room, as in the
# flow's own stage. Three antenna rounds left one net of 4 over the limit
# after the post-route repair, so up to six are allowed.
proc ::roc_route_changes {drc_report} {
    global_route -end_incremental
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    set rounds 0
    while {[check_antennas] && $rounds < 6} {
        repair_antennas
        detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
        incr rounds
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
}
