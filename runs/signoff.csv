name,figure,value
lka,bench_block_cycles,16
lka,cell_area_um2,11364.6
lka,core_area_um2,32989.4
lka,die_area_um2,33785.5
lka,excepted_endpoints,936
lka,exceptions,16
lka,hold_slack_ns,0.007398
lka,max_delays_ns,1
lka,period_ns,1
lka,power_mw,37.03
lka,setup_slack_ns,0.024533
lka,synth_cells,57694
lka,timed_endpoints,95280
lka,wire_length_um,460612
