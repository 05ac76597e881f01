# core clock
create_clock -name clk -period 7.5 [get_ports clk]

# forwarded link clock
# out_clk comes from a register on the falling edge of clk that samples the
# inverted divider. It rises at the second falling clk edge after each clk
# edge at which the output link's registers load (one clk edge in two), and
# falls at the third.
create_generated_clock -name out_clk -source [get_ports clk] -edges {4 6 8} [get_ports out_clk]

# sensor and downlink clocks
create_clock -name hit_row_clk -period 15.0 [get_ports hit_row_clk]
create_clock -name hit_col_clk -period 15.0 [get_ports hit_col_clk]
create_clock -name dl_clk -period 40.0 [get_ports dl_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source constraints/board.sdc

# hit ports
set_input_delay -clock hit_row_clk -max 6.0 [get_ports {hit_row_data[*]}]
set_input_delay -clock hit_row_clk -min 1.0 [get_ports {hit_row_data[*]}]
set_input_delay -clock hit_col_clk -max 6.0 [get_ports {hit_col_data[*]}]
set_input_delay -clock hit_col_clk -min 1.0 [get_ports {hit_col_data[*]}]

# downlink
set_input_delay -clock dl_clk -max 20.0 [get_ports {dl_data[*]}]
set_input_delay -clock dl_clk -min 20.0 [get_ports {dl_data[*]}]

# output link
set link_outputs [get_ports {out_data[*] out_valid out_frame}]
set_output_delay -clock out_clk -max 7.0 $link_outputs
set_output_delay -clock out_clk -min -1.0 $link_outputs

# output link launch edges
# the registers that drive these ports are clocked by clk and load only at
# the clk edges that end a cycle with link_phase high, one edge in two, so
# a half word is launched one and a half clk periods before the out_clk
# rise that samples it and changes again half a clk period after it. The
# setup check counts from the loading edge, one clk period before the
# nearest edge that the timer would take, and the hold check from the next
# loading edge. The testbench asserts at the pins that the link outputs
# change only at those edges, one and a half clk periods before an out_clk
# rise.
set_multicycle_path 2 -setup -start -from [get_clocks clk] -to $link_outputs
set_multicycle_path 1 -hold -start -from [get_clocks clk] -to $link_outputs

# chip reset
# rst_n is asserted asynchronously and released through a synchronizer in
# every domain, so only its path into the synchronizers is bounded
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hit port crossings
# the gray-coded fifo pointers and the enable and count synchronizers cross
# here, bounded to one core period so that a pointer settles before its
# synchronizer samples it
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks hit_row_clk] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hit_row_clk]
set_false_path -hold -from [get_clocks hit_row_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hit_row_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks hit_col_clk] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hit_col_clk]
set_false_path -hold -from [get_clocks hit_col_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hit_col_clk]

# downlink crossing
# the deframer's request toggle passes a synchronizer into clk, and the
# packet registers that the core reads hold still until the next packet
# ends. Nothing of the core returns to dl_clk in functional operation; the
# bound from clk to dl_clk covers the scan chains, which pass from clk
# registers into dl_clk registers through their scan inputs.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks dl_clk] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks dl_clk]
set_false_path -hold -from [get_clocks dl_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks dl_clk]
