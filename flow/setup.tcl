set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_root.tcl]

# scan flops
# swapped before any supply is connected, because scan_replace crashes on
# cells whose supply pins are already joined. Falling-edge flops stay plain,
# because in a chain behind a rising-edge flop one would take that flop's
# new bit in the same cycle. The only one is the forwarded clock's register.
set falling {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] isSequential] && [lindex [clock_root $inst] 1]} {
        $inst setDoNotTouch 1
        lappend falling $inst
        utl::info FLW 21 "[$inst getName] stays out of the scan chains"
    }
}
scan_replace
foreach inst $falling {
    $inst setDoNotTouch 0
}

# scan enable and interim scan data
# every scan enable joins the scan_en pad, and each scan input holds its
# own output until the chains are stitched after global placement
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    set data [$inst findITerm SCD]
    if {$enable eq "NULL" || $data eq "NULL"} {
        continue
    }
    $enable connect $scan_enable
    $data connect [[$inst findITerm Q] getNet]
    incr scan_flops
}
utl::info FLW 20 "$scan_flops scan flops"

# standard cell supplies
# connected before the clock buffers are frozen, because global_connect
# skips a cell marked do-not-touch
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

