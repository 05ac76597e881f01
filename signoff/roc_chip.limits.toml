kind = "block"
kit = "ihp-sg13g2"

# planned size about 31,000 cells; this is the ceiling (twice the estimate)
cells = 62000

[limits]
# 2% per rail at 1.25 times the power-virus load; static drop is linear
# in the load current, so 2% / 1.25 = 1.6% at the virus load itself
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"

[decks]
density = true

[power]
mode = "func"
workload = "test=virus"

[timing]
# longest bound on a clock-domain crossing or an asynchronous input
max_delay_ns = 7.5

# core clock, 133.33 MHz; 25 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# core clock divided by two, and its forwarded copy on the output link;
# clk_div2 binds where the design keeps it as a clock of its own
[[timing.clock]]
name = "clk_div2"
modes = ["func", "bist"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = "out_clk"
modes = ["func", "bist"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.25]

# hit links, 66.67 MHz, forwarded by the sensor
[[timing.clock]]
name = ["hit_row_clk", "hit_col_clk"]
modes = ["func", "bist"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.25]

# downlink, 25 MHz, forwarded by the DAQ
[[timing.clock]]
name = "dl_clk"
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# every clock, in every mode: 50 ps hold and 250 ps setup uncertainty
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# hit ports against their forwarded clocks at the pins
[[timing.port]]
name = ["hit_row_data*", "hit_col_data*"]
modes = ["func", "bist"]
input_ns = [1.0, 6.0]
against = "pin"

# downlink against dl_clk at its pin
[[timing.port]]
name = "dl_data*"
modes = ["func", "bist"]
input_ns = [20.0, 20.0]
against = "pin"

# output link against out_clk at its pin: 7.0 ns setup, 1.0 ns hold
[[timing.port]]
name = ["out_data*", "out_valid", "out_frame"]
modes = ["func", "bist"]
output_ns = [-1.0, 7.0]
against = "pin"

# scan shift: the tester drives inputs 2 to 10 ns after the clk edge at its
# pin, and strobes outputs 10 ns before the next edge with 2 ns of hold
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 10.0]
output_ns = [-2.0, 10.0]
against = "pin"

# board driver and load on every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000

# throughput, from the sustained workload run
[[goal]]
figure = "bench_hit_cycles"
max = 2.0

[[goal]]
figure = "bench_bin_cycles"
max = 2.0

[[goal]]
figure = "bench_output_mpts"
min = 33.3

# outline at RTL freeze: the die is pad-limited (100 pads, 2,692 um square);
# 52% core utilization would need a smaller core than the pad ring leaves
[[goal]]
figure = "die_area_um2"
max = 7250000
