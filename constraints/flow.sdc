# functional clocking
# the flow repairs the functional mode, so every domain keeps its own clock
set_case_analysis 0 [get_ports test_mode]

source constraints/functional.sdc

# scan enable
# left free so that the scan paths are timed and repaired as well. It is
# static in every mode, so it is bounded like an asynchronous input, and
# the input delay only gives its paths a start that the timer accepts.
set_input_delay 0.0 -clock clk [get_ports scan_en]
set_max_delay 7.5 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# forwarded clock before the tree
# the out_clk register and pad lie on the forwarded clock's own path, about
# 3 ns beyond the link registers' clock, which an ideal clock leaves out.
# Once the tree is built, the propagated clock carries that delay itself.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_clock_latency -source [get_clocks out_clk]
} else {
    set_clock_latency -source 3.0 [get_clocks out_clk]
}

# transition bound for repair
# the kit's slow-corner limit lets an x1 driver on a long net reach 2 ns of
# slew and 1.6 ns of delay, and routed slews came out far above the global
# route's estimate. The flow repairs every net to 1 ns, which sign-off's
# own limits do not ask for. It is set once the tree is built, because the
# placer's timing-driven rebuffering stopped on an assertion in the timer
# with it (RequiredCmp::requiredsSave).
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_max_transition 1.0 [current_design]
}
