name,figure,value
noc_router,bench_cycles,16092
noc_router,bench_idle_latency_cycles,7
noc_router,bench_output_payload_mbps,8533.1
noc_router,cell_area_um2,1.04917e+06
noc_router,core_area_um2,4.47429e+06
noc_router,die_area_um2,4.59107e+06
noc_router,excepted_endpoints,14902
noc_router,exceptions,30
noc_router,hold_slack_ns,0.099097
noc_router,max_delays_ns,7.5
noc_router,period_ns,7.5
noc_router,power_mw,113.112
noc_router,setup_slack_ns,0.635119
noc_router,synth_cells,49690
noc_router,timed_endpoints,50818
noc_router,wire_length_um,5.18567e+06
noc_router_c8,bench_cycles,16092
noc_router_c8,bench_idle_latency_cycles,7
noc_router_c8,bench_output_payload_mbps,8533.1
noc_router_c8,cell_area_um2,1.25785e+06
noc_router_c8,core_area_um2,4.82888e+06
noc_router_c8,die_area_um2,4.95007e+06
noc_router_c8,excepted_endpoints,17202
noc_router_c8,exceptions,30
noc_router_c8,hold_slack_ns,0.091096
noc_router_c8,max_delays_ns,7.5
noc_router_c8,period_ns,7.5
noc_router_c8,power_mw,121.331
noc_router_c8,setup_slack_ns,0.657788
noc_router_c8,synth_cells,61619
noc_router_c8,timed_endpoints,57818
noc_router_c8,wire_length_um,6.09135e+06
noc_router_eco1,bench_cycles,16092
noc_router_eco1,bench_idle_latency_cycles,7
noc_router_eco1,bench_output_payload_mbps,8533.1
noc_router_eco1,cell_area_um2,1.04961e+06
noc_router_eco1,changed_cells,0
noc_router_eco1,core_area_um2,4.47429e+06
noc_router_eco1,die_area_um2,4.59107e+06
noc_router_eco1,excepted_endpoints,14902
noc_router_eco1,exceptions,30
noc_router_eco1,hold_slack_ns,0.099088
noc_router_eco1,max_delays_ns,7.5
noc_router_eco1,period_ns,7.5
noc_router_eco1,power_mw,113.121
noc_router_eco1,setup_slack_ns,0.525104
noc_router_eco1,synth_cells,49783
noc_router_eco1,timed_endpoints,50818
noc_router_eco1,wire_length_um,5.19531e+06
noc_router_eco1_metal,bench_cycles,16092
noc_router_eco1_metal,bench_idle_latency_cycles,7
noc_router_eco1_metal,bench_output_payload_mbps,8533.1
noc_router_eco1_metal,cell_area_um2,1.04917e+06
noc_router_eco1_metal,changed_cells,0
noc_router_eco1_metal,core_area_um2,4.47429e+06
noc_router_eco1_metal,die_area_um2,4.59107e+06
noc_router_eco1_metal,excepted_endpoints,14902
noc_router_eco1_metal,exceptions,30
noc_router_eco1_metal,hold_slack_ns,0.099772
noc_router_eco1_metal,max_delays_ns,7.5
noc_router_eco1_metal,period_ns,7.5
noc_router_eco1_metal,power_mw,113.123
noc_router_eco1_metal,setup_slack_ns,0.64253
noc_router_eco1_metal,synth_cells,49783
noc_router_eco1_metal,timed_endpoints,50818
noc_router_eco1_metal,wire_length_um,5.20591e+06
noc_router_eco2,bench_cycles,16119
noc_router_eco2,bench_idle_latency_cycles,7
noc_router_eco2,bench_output_payload_mbps,8533.1
noc_router_eco2,cell_area_um2,1.05081e+06
noc_router_eco2,cells_changed,0
noc_router_eco2,core_area_um2,4.47429e+06
noc_router_eco2,die_area_um2,4.59107e+06
noc_router_eco2,excepted_endpoints,14918
noc_router_eco2,exceptions,30
noc_router_eco2,hold_slack_ns,0.103086
noc_router_eco2,max_delays_ns,7.5
noc_router_eco2,period_ns,7.5
noc_router_eco2,power_mw,112.855
noc_router_eco2,setup_slack_ns,0.262562
noc_router_eco2,synth_cells,49743
noc_router_eco2,timed_endpoints,50850
noc_router_eco2,wire_length_um,5.22667e+06
noc_router_f150,bench_cycles,16623
noc_router_f150,bench_idle_latency_cycles,7
noc_router_f150,bench_output_payload_mbps,8533.1
noc_router_f150,cell_area_um2,1.06411e+06
noc_router_f150,core_area_um2,4.47429e+06
noc_router_f150,die_area_um2,4.59107e+06
noc_router_f150,excepted_endpoints,14902
noc_router_f150,exceptions,30
noc_router_f150,grade_output_payload_mbps,9599.26
noc_router_f150,hold_slack_ns,0.063042
noc_router_f150,max_delays_ns,6.667
noc_router_f150,period_ns,6.667
noc_router_f150,power_mw,123.816
noc_router_f150,setup_slack_ns,0.307622
noc_router_f150,synth_cells,50026
noc_router_f150,timed_endpoints,50818
noc_router_f150,wire_length_um,5.32898e+06
noc_router_lp,bench_cycles,16092
noc_router_lp,bench_idle_latency_cycles,7
noc_router_lp,bench_output_payload_mbps,8533.1
noc_router_lp,cell_area_um2,1.05379e+06
noc_router_lp,core_area_um2,4.47429e+06
noc_router_lp,die_area_um2,4.59107e+06
noc_router_lp,excepted_endpoints,14902
noc_router_lp,exceptions,30
noc_router_lp,hold_slack_ns,0.062142
noc_router_lp,max_delays_ns,7.5
noc_router_lp,period_ns,7.5
noc_router_lp,power_mw,97.2516
noc_router_lp,setup_slack_ns,0.638612
noc_router_lp,synth_cells,47001
noc_router_lp,timed_endpoints,51108
noc_router_lp,wire_length_um,5.05535e+06
noc_router_ts,bench_cycles,16093
noc_router_ts,bench_idle_latency_cycles,7
noc_router_ts,bench_output_payload_mbps,8533.1
noc_router_ts,cell_area_um2,1.5465e+06
noc_router_ts,core_area_um2,5.99687e+06
noc_router_ts,die_area_um2,6.13195e+06
noc_router_ts,excepted_endpoints,21422
noc_router_ts,exceptions,30
noc_router_ts,hold_slack_ns,0.071932
noc_router_ts,max_delays_ns,7.5
noc_router_ts,period_ns,7.5
noc_router_ts,power_mw,131.202
noc_router_ts,setup_slack_ns,0.980702
noc_router_ts,synth_cells,78887
noc_router_ts,timed_endpoints,71348
noc_router_ts,wire_length_um,7.53224e+06
noc_strip,bench_cycles,15079
noc_strip,bench_idle_latency_cycles,9
noc_strip,bench_output_payload_mbps,8533.3
noc_strip,cell_area_um2,97910.5
noc_strip,core_area_um2,5.12841e+06
noc_strip,die_area_um2,5.25034e+06
noc_strip,excepted_endpoints,120
noc_strip,exceptions,12
noc_strip,hold_slack_ns,0.064646
noc_strip,max_delays_ns,7.5
noc_strip,period_ns,7.5
noc_strip,power_mw,124.306
noc_strip,setup_slack_ns,1.7089
noc_strip,synth_cells,899
noc_strip,timed_endpoints,5402
noc_strip,wire_length_um,398741
