name,figure,value
eat_slice,bench_cycles_per_command,2
eat_slice,bench_hit_latency_cycles,12
eat_slice,cell_area_um2,5558.65
eat_slice,core_area_um2,17699
eat_slice,die_area_um2,17957
eat_slice,excepted_endpoints,0
eat_slice,exceptions,1
eat_slice,hold_slack_ns,0.005195
eat_slice,period_ns,1
eat_slice,power_mw,32.1574
eat_slice,setup_slack_ns,0.013467
eat_slice,synth_cells,34823
eat_slice,timed_endpoints,34966
eat_slice,wire_length_um,260889
