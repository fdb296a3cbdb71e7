name,figure,value
ipe,bench_egress_load_lead_latency_cycles,23.35
ipe,bench_egress_load_lead_latency_cycles_oe_minus_200ppm,23.7
ipe,bench_egress_load_lead_latency_cycles_oe_plus_200ppm,23.74
ipe,bench_egress_load_quotes_per_cycle,0.533
ipe,bench_egress_load_quotes_per_cycle_oe_minus_200ppm,0.533
ipe,bench_egress_load_quotes_per_cycle_oe_plus_200ppm,0.533
ipe,bench_egress_load_quotes_per_oe_cycle,0.667
ipe,bench_egress_load_quotes_per_oe_cycle_oe_minus_200ppm,0.667
ipe,bench_egress_load_quotes_per_oe_cycle_oe_plus_200ppm,0.667
ipe,bench_egress_load_update_interval_cycles,135
ipe,bench_egress_load_update_interval_cycles_oe_minus_200ppm,135
ipe,bench_egress_load_update_interval_cycles_oe_plus_200ppm,135.04
ipe,bench_egress_quotes_per_cycle_oe_minus_200ppm,0.321
ipe,bench_egress_quotes_per_cycle_oe_plus_200ppm,0.316
ipe,bench_egress_update_interval_cycles_oe_minus_200ppm,103.21
ipe,bench_egress_update_interval_cycles_oe_plus_200ppm,101.51
ipe,bench_one_hop_latency_cycles,10.91
ipe,bench_reset_both_quotes_per_cycle_oe_minus_200ppm,0.015
ipe,bench_reset_both_quotes_per_cycle_oe_plus_200ppm,0.015
ipe,bench_reset_both_update_interval_cycles_oe_minus_200ppm,89.34
ipe,bench_reset_both_update_interval_cycles_oe_plus_200ppm,89.89
ipe,bench_reset_core_quotes_per_cycle_oe_minus_200ppm,0.004
ipe,bench_reset_core_quotes_per_cycle_oe_plus_200ppm,0.004
ipe,bench_reset_core_update_interval_cycles_oe_minus_200ppm,94.13
ipe,bench_reset_core_update_interval_cycles_oe_plus_200ppm,94.14
ipe,bench_reset_oe_quotes_per_cycle_oe_minus_200ppm,0.116
ipe,bench_reset_oe_quotes_per_cycle_oe_plus_200ppm,0.117
ipe,bench_reset_oe_update_interval_cycles_oe_minus_200ppm,30.82
ipe,bench_reset_oe_update_interval_cycles_oe_plus_200ppm,30.62
ipe,bench_update_interval_cycles,21
ipe,cell_area_um2,8516.69
ipe,core_area_um2,32467.8
ipe,die_area_um2,34075.3
ipe,excepted_endpoints,19534
ipe,exceptions,20
ipe,hold_slack_ns,0.0127
ipe,max_delays_ns,12.7927
ipe,period_ns,1.2412
ipe,power_mw,48.0731
ipe,setup_slack_ns,0.070165
ipe,synth_cells,43556
ipe,timed_endpoints,46238
ipe,wire_length_um,464754
ipe_eco1,bench_dense_update_interval_cycles,21.07
ipe_eco1,bench_egress_load_cycle_1_lead_latency_cycles,11.6
ipe_eco1,bench_egress_load_cycle_1_lead_latency_cycles_oe_minus_200ppm,12.35
ipe_eco1,bench_egress_load_cycle_1_lead_latency_cycles_oe_plus_200ppm,12.23
ipe_eco1,bench_egress_load_lead_latency_cycles,11.1
ipe_eco1,bench_egress_load_lead_latency_cycles_oe_minus_200ppm,11.72
ipe_eco1,bench_egress_load_lead_latency_cycles_oe_plus_200ppm,11.73
ipe_eco1,bench_egress_load_quotes_per_cycle,0.533
ipe_eco1,bench_egress_load_quotes_per_cycle_oe_minus_200ppm,0.533
ipe_eco1,bench_egress_load_quotes_per_cycle_oe_plus_200ppm,0.533
ipe_eco1,bench_egress_load_quotes_per_oe_cycle,0.667
ipe_eco1,bench_egress_load_quotes_per_oe_cycle_oe_minus_200ppm,0.666
ipe_eco1,bench_egress_load_quotes_per_oe_cycle_oe_plus_200ppm,0.667
ipe_eco1,bench_egress_load_update_interval_cycles,135
ipe_eco1,bench_egress_load_update_interval_cycles_oe_minus_200ppm,135.06
ipe_eco1,bench_egress_load_update_interval_cycles_oe_plus_200ppm,135.02
ipe_eco1,bench_egress_quotes_per_cycle_oe_minus_200ppm,0.321
ipe_eco1,bench_egress_quotes_per_cycle_oe_plus_200ppm,0.317
ipe_eco1,bench_egress_update_interval_cycles_oe_minus_200ppm,103.16
ipe_eco1,bench_egress_update_interval_cycles_oe_plus_200ppm,101.47
ipe_eco1,bench_one_hop_latency_cycles,10.91
ipe_eco1,bench_reserve_ready_lead_latency_cycles,11.61
ipe_eco1,bench_reset_both_quotes_per_cycle_oe_minus_200ppm,0.015
ipe_eco1,bench_reset_both_quotes_per_cycle_oe_plus_200ppm,0.015
ipe_eco1,bench_reset_both_update_interval_cycles_oe_minus_200ppm,89.34
ipe_eco1,bench_reset_both_update_interval_cycles_oe_plus_200ppm,89.89
ipe_eco1,bench_reset_core_quotes_per_cycle_oe_minus_200ppm,0.004
ipe_eco1,bench_reset_core_quotes_per_cycle_oe_plus_200ppm,0.004
ipe_eco1,bench_reset_core_update_interval_cycles_oe_minus_200ppm,94.13
ipe_eco1,bench_reset_core_update_interval_cycles_oe_plus_200ppm,94.14
ipe_eco1,bench_reset_oe_quotes_per_cycle_oe_minus_200ppm,0.116
ipe_eco1,bench_reset_oe_quotes_per_cycle_oe_plus_200ppm,0.117
ipe_eco1,bench_reset_oe_update_interval_cycles_oe_minus_200ppm,30.82
ipe_eco1,bench_reset_oe_update_interval_cycles_oe_plus_200ppm,30.62
ipe_eco1,bench_update_interval_cycles,21
ipe_eco1,cell_area_um2,9232.16
ipe_eco1,core_area_um2,32467.8
ipe_eco1,die_area_um2,34075.3
ipe_eco1,excepted_endpoints,24018
ipe_eco1,exceptions,20
ipe_eco1,hold_slack_ns,0.009415
ipe_eco1,max_delays_ns,12.7927
ipe_eco1,period_ns,1.2412
ipe_eco1,power_mw,48.4958
ipe_eco1,setup_slack_ns,0.070442
ipe_eco1,synth_cells,45483
ipe_eco1,timed_endpoints,50690
ipe_eco1,wire_length_um,538549
ipe_l6,bench_dense_quotes_per_update,8.83
ipe_l6,bench_dense_update_interval_cycles,15
ipe_l6,bench_egress_load_cycle_1_lead_latency_cycles,11.85
ipe_l6,bench_egress_load_cycle_1_lead_latency_cycles_oe_minus_200ppm,11.91
ipe_l6,bench_egress_load_cycle_1_lead_latency_cycles_oe_plus_200ppm,11.98
ipe_l6,bench_egress_load_lead_latency_cycles,10.85
ipe_l6,bench_egress_load_lead_latency_cycles_oe_minus_200ppm,10.98
ipe_l6,bench_egress_load_lead_latency_cycles_oe_plus_200ppm,11
ipe_l6,bench_egress_load_quotes_per_cycle,0.8
ipe_l6,bench_egress_load_quotes_per_cycle_oe_minus_200ppm,0.799
ipe_l6,bench_egress_load_quotes_per_cycle_oe_plus_200ppm,0.8
ipe_l6,bench_egress_load_quotes_per_oe_cycle,1
ipe_l6,bench_egress_load_quotes_per_oe_cycle_oe_minus_200ppm,0.999
ipe_l6,bench_egress_load_quotes_per_oe_cycle_oe_plus_200ppm,1
ipe_l6,bench_egress_load_update_interval_cycles,90
ipe_l6,bench_egress_load_update_interval_cycles_oe_minus_200ppm,90.08
ipe_l6,bench_egress_load_update_interval_cycles_oe_plus_200ppm,90.04
ipe_l6,bench_egress_quotes_per_cycle_oe_minus_200ppm,0.375
ipe_l6,bench_egress_quotes_per_cycle_oe_plus_200ppm,0.367
ipe_l6,bench_egress_update_interval_cycles_oe_minus_200ppm,80.46
ipe_l6,bench_egress_update_interval_cycles_oe_plus_200ppm,81.24
ipe_l6,bench_lead_rate_quotes_per_update,11
ipe_l6,bench_lead_rate_quotes_per_update_12_quotes,12
ipe_l6,bench_lead_rate_update_interval_cycles,15
ipe_l6,bench_lead_rate_update_interval_cycles_12_quotes,15
ipe_l6,bench_lead_rate_words_per_oe_cycle,0.917
ipe_l6,bench_lead_rate_words_per_oe_cycle_12_quotes,1
ipe_l6,bench_link_idle_quotes_per_cycle_oe_minus_200ppm,0.676
ipe_l6,bench_link_idle_quotes_per_cycle_oe_plus_200ppm,0.677
ipe_l6,bench_link_idle_update_interval_cycles_oe_minus_200ppm,87.36
ipe_l6,bench_link_idle_update_interval_cycles_oe_plus_200ppm,87.33
ipe_l6,bench_one_hop_latency_cycles,10.91
ipe_l6,bench_reserve_ready_lead_latency_cycles,11.89
ipe_l6,bench_reset_both_quotes_per_cycle_oe_minus_200ppm,0.014
ipe_l6,bench_reset_both_quotes_per_cycle_oe_plus_200ppm,0.015
ipe_l6,bench_reset_both_update_interval_cycles_oe_minus_200ppm,85.42
ipe_l6,bench_reset_both_update_interval_cycles_oe_plus_200ppm,81.52
ipe_l6,bench_reset_core_quotes_per_cycle_oe_minus_200ppm,0.002
ipe_l6,bench_reset_core_quotes_per_cycle_oe_plus_200ppm,0.002
ipe_l6,bench_reset_core_update_interval_cycles_oe_minus_200ppm,86.78
ipe_l6,bench_reset_core_update_interval_cycles_oe_plus_200ppm,86.78
ipe_l6,bench_reset_oe_quotes_per_cycle_oe_minus_200ppm,0.127
ipe_l6,bench_reset_oe_quotes_per_cycle_oe_plus_200ppm,0.128
ipe_l6,bench_reset_oe_update_interval_cycles_oe_minus_200ppm,25.4
ipe_l6,bench_reset_oe_update_interval_cycles_oe_plus_200ppm,25.18
ipe_l6,bench_update_interval_cycles,15
ipe_l6,cell_area_um2,12633.3
ipe_l6,core_area_um2,45614.7
ipe_l6,die_area_um2,47516.6
ipe_l6,excepted_endpoints,34434
ipe_l6,exceptions,20
ipe_l6,hold_slack_ns,0.007164
ipe_l6,max_delays_ns,12.7927
ipe_l6,period_ns,1.2412
ipe_l6,power_mw,65.0558
ipe_l6,setup_slack_ns,0.032155
ipe_l6,synth_cells,66600
ipe_l6,timed_endpoints,62996
ipe_l6,wire_length_um,961282
