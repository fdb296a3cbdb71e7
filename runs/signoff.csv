name,figure,value
ipe,bench_one_hop_latency_cycles,10.91
ipe,bench_update_interval_cycles,21
ipe,cell_area_um2,8834.59
ipe,core_area_um2,32467.8
ipe,die_area_um2,34075.3
ipe,excepted_endpoints,19534
ipe,exceptions,20
ipe,hold_slack_ns,0.011574
ipe,max_delays_ns,12.7927
ipe,period_ns,1.2412
ipe,power_mw,48.0171
ipe,setup_slack_ns,0.061766
ipe,synth_cells,43556
ipe,timed_endpoints,46238
ipe,wire_length_um,443389
