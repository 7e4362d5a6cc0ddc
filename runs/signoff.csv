name,figure,value
lka,bench_block_cycles,16
lka,bench_load_end_ns,12385.9
lka,bench_load_start_ns,113.425
lka,cell_area_um2,11594.5
lka,core_area_um2,29995.9
lka,die_area_um2,33785.5
lka,excepted_endpoints,15665
lka,exceptions,17
lka,hold_slack_ns,0.006007
lka,max_delays_ns,1
lka,period_ns,1
lka,power_mw,43.6365
lka,setup_slack_ns,0.031391
lka,synth_cells,60354
lka,timed_endpoints,108246
lka,wire_length_um,472375
