name,figure,value
eat_slice,bench_cycles_per_command,2
eat_slice,bench_hit_latency_cycles,12
eat_slice,cell_area_um2,5641.18
eat_slice,core_area_um2,17636
eat_slice,die_area_um2,17893.5
eat_slice,excepted_endpoints,0
eat_slice,exceptions,1
eat_slice,hold_slack_ns,0.006253
eat_slice,period_ns,1
eat_slice,power_mw,32.7476
eat_slice,setup_slack_ns,0.010766
eat_slice,synth_cells,34418
eat_slice,timed_endpoints,34966
eat_slice,wire_length_um,264251
eat_top,bench_cycles_per_command,2
eat_top,bench_hit_latency_cycles,12
eat_top,cell_area_um2,15206.6
eat_top,core_area_um2,109574
eat_top,die_area_um2,112453
eat_top,excepted_endpoints,222
eat_top,exceptions,10
eat_top,hold_slack_ns,0.006005
eat_top,max_delays_ns,1
eat_top,period_ns,1
eat_top,power_mw,176.146
eat_top,setup_slack_ns,0.010837
eat_top,synth_cells,74945
eat_top,timed_endpoints,95894
eat_top,wire_length_um,891837
