name,figure,value
lka,bench_block_cycles,16
lka,bench_load_end_ns,12385.9
lka,bench_load_start_ns,113.425
lka,cell_area_um2,11571.9
lka,core_area_um2,29995.9
lka,die_area_um2,33785.5
lka,excepted_endpoints,15677
lka,exceptions,17
lka,hold_slack_ns,0.008292
lka,max_delays_ns,1
lka,period_ns,1
lka,power_mw,43.9649
lka,setup_slack_ns,0.046427
lka,synth_cells,60021
lka,timed_endpoints,108330
lka,wire_length_um,471890
