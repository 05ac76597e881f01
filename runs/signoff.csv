name,figure,value
roc_chip,bench_bin_cycles,2
roc_chip,bench_hit_cycles,2
roc_chip,bench_output_mpts,33.33
roc_chip,cell_area_um2,941650
roc_chip,core_area_um2,3.9597e+06
roc_chip,die_area_um2,7.24686e+06
roc_chip,excepted_endpoints,1024
roc_chip,exceptions,22
roc_chip,hold_slack_ns,0.096509
roc_chip,max_delays_ns,7.5
roc_chip,multicycles,3
roc_chip,period_ns,7.5
roc_chip,power_mw,120.366
roc_chip,setup_slack_ns,0.301674
roc_chip,synth_cells,56861
roc_chip,timed_endpoints,63425
roc_chip,wire_length_um,3.16683e+06
