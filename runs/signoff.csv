name,figure,value
lka,bench_block_cycles,16
lka,cell_area_um2,11316.9
lka,core_area_um2,32989.4
lka,die_area_um2,33785.5
lka,excepted_endpoints,936
lka,exceptions,16
lka,hold_slack_ns,0.007697
lka,max_delays_ns,1
lka,period_ns,1
lka,power_mw,32.5818
lka,setup_slack_ns,0.037648
lka,synth_cells,57694
lka,timed_endpoints,95280
lka,wire_length_um,459363
