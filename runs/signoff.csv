name,figure,value
lka,bench_block_cycles,16
lka,cell_area_um2,11585.4
lka,core_area_um2,32989.4
lka,die_area_um2,33785.5
lka,excepted_endpoints,936
lka,exceptions,16
lka,hold_slack_ns,0.007196
lka,max_delays_ns,1
lka,period_ns,1
lka,power_mw,36.7415
lka,setup_slack_ns,0.024844
lka,synth_cells,59597
lka,timed_endpoints,95370
lka,wire_length_um,468425
