name,figure,value
lka,bench_block_cycles,16
lka,cell_area_um2,11517.8
lka,core_area_um2,33529.3
lka,die_area_um2,34331.7
lka,excepted_endpoints,936
lka,exceptions,16
lka,hold_slack_ns,0.006578
lka,max_delays_ns,1
lka,period_ns,1
lka,power_mw,34.4317
lka,setup_slack_ns,0.021674
lka,synth_cells,61598
lka,timed_endpoints,94392
lka,wire_length_um,466836
