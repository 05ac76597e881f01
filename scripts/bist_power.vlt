`verilator_config

// activity of the chip alone
tracing_off -scope "*"
tracing_on -scope "bist_power_tb.bench.dut*"
