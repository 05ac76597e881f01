# a placed database with chain 3 cut at its tenth flop, and the fifth links
# of chains 5 and 12 swapped, so that the scan shift simulation must report
# exactly those three chains
read_db $::env(ROC_ODB)
set block [ord::get_db_block]

# on a routed database the link may pass buffers and hold delay cells
proc scan_data_on {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
        }
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [string match {sg13g2_[bd][ul][fy]*} $master]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    utl::error FLW 90 "no scan data pin behind [$net getName]"
}

# the scan data pin of the flop at a position in a chain, counted from 1
proc link {chain position} {
    set block [ord::get_db_block]
    if {$chain < 8} {
        set pad [$block findInst u_pad_hit_row_data_$chain]
    } else {
        set pad [$block findInst u_pad_hit_col_data_[expr {$chain - 8}]]
    }
    set data [scan_data_on [[$pad findITerm p2c] getNet]]
    for {set step 1} {$step < $position} {incr step} {
        set data [scan_data_on [[[$data getInst] findITerm Q] getNet]]
    }
    return $data
}

[link 3 10] disconnect

set first [link 5 5]
set second [link 12 5]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

write_db $::env(ROC_BAD_ODB)
