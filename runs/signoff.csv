name,figure,value
wsf_bank,bench_lookup_latency_cycles,11
wsf_bank,bench_requests_per_kcycle,1000
wsf_bank,bench_workload_window_end_ns,16610.6
wsf_bank,bench_workload_window_start_ns,9338.6
wsf_bank,cell_area_um2,3300.66
wsf_bank,core_area_um2,15794.8
wsf_bank,die_area_um2,16344.8
wsf_bank,excepted_endpoints,0
wsf_bank,exceptions,4
wsf_bank,hold_slack_ns,0.009434
wsf_bank,period_ns,0.909
wsf_bank,power_mw,34.2217
wsf_bank,setup_slack_ns,0.040743
wsf_bank,synth_cells,17294
wsf_bank,timed_endpoints,21104
wsf_bank,wire_length_um,181639
wsf_bank_1200,bench_lookup_latency_cycles,11
wsf_bank_1200,bench_requests_per_kcycle,1000
wsf_bank_1200,bench_workload_window_end_ns,15221.8
wsf_bank_1200,bench_workload_window_start_ns,8557.8
wsf_bank_1200,cell_area_um2,3310.53
wsf_bank_1200,core_area_um2,15794.8
wsf_bank_1200,die_area_um2,16344.8
wsf_bank_1200,excepted_endpoints,0
wsf_bank_1200,exceptions,4
wsf_bank_1200,hold_slack_ns,0.009393
wsf_bank_1200,period_ns,0.833
wsf_bank_1200,power_mw,37.6335
wsf_bank_1200,setup_slack_ns,0.013578
wsf_bank_1200,synth_cells,17294
wsf_bank_1200,timed_endpoints,21104
wsf_bank_1200,wire_length_um,184628
wsf_bank_metal_eco,bench_lookup_latency_cycles,11
wsf_bank_metal_eco,bench_requests_per_kcycle,1000
wsf_bank_metal_eco,bench_workload_window_end_ns,16610.6
wsf_bank_metal_eco,bench_workload_window_start_ns,9338.6
wsf_bank_metal_eco,cell_area_um2,3273.62
wsf_bank_metal_eco,core_area_um2,15794.8
wsf_bank_metal_eco,die_area_um2,16344.8
wsf_bank_metal_eco,excepted_endpoints,0
wsf_bank_metal_eco,exceptions,4
wsf_bank_metal_eco,hold_slack_ns,0.008613
wsf_bank_metal_eco,period_ns,0.909
wsf_bank_metal_eco,power_mw,34.0213
wsf_bank_metal_eco,setup_slack_ns,0.063783
wsf_bank_metal_eco,synth_cells,17294
wsf_bank_metal_eco,timed_endpoints,21106
wsf_bank_metal_eco,wire_length_um,182879
wsf_top,bench_lookup_latency_cycles,11
wsf_top,bench_requests_per_kcycle,1000
wsf_top,bench_workload_window_end_ns,16610.6
wsf_top,bench_workload_window_start_ns,9338.6
wsf_top,cell_area_um2,2513.18
wsf_top,core_area_um2,84397.5
wsf_top,die_area_um2,86093.4
wsf_top,excepted_endpoints,204
wsf_top,exceptions,12
wsf_top,hold_slack_ns,0.008524
wsf_top,max_delays_ns,0.909
wsf_top,period_ns,0.909
wsf_top,power_mw,157.601
wsf_top,setup_slack_ns,0.009344
wsf_top,synth_cells,11238
wsf_top,timed_endpoints,16742
wsf_top,wire_length_um,259083
wsf_top_1200,bench_lookup_latency_cycles,11
wsf_top_1200,bench_requests_per_kcycle,1000
wsf_top_1200,bench_workload_window_end_ns,15221.8
wsf_top_1200,bench_workload_window_start_ns,8557.8
wsf_top_1200,cell_area_um2,2532.95
wsf_top_1200,core_area_um2,84397.5
wsf_top_1200,die_area_um2,86093.4
wsf_top_1200,excepted_endpoints,204
wsf_top_1200,exceptions,12
wsf_top_1200,hold_slack_ns,0.007781
wsf_top_1200,max_delays_ns,0.833
wsf_top_1200,period_ns,0.833
wsf_top_1200,power_mw,173.101
wsf_top_1200,setup_slack_ns,0.00616
wsf_top_1200,synth_cells,11238
wsf_top_1200,timed_endpoints,16742
wsf_top_1200,wire_length_um,259083
wsf_top_metal_eco,bench_lookup_latency_cycles,11
wsf_top_metal_eco,bench_requests_per_kcycle,1000
wsf_top_metal_eco,bench_workload_window_end_ns,16610.6
wsf_top_metal_eco,bench_workload_window_start_ns,9338.6
wsf_top_metal_eco,cell_area_um2,2566.05
wsf_top_metal_eco,core_area_um2,84397.5
wsf_top_metal_eco,die_area_um2,86093.4
wsf_top_metal_eco,excepted_endpoints,204
wsf_top_metal_eco,exceptions,12
wsf_top_metal_eco,hold_slack_ns,0.007652
wsf_top_metal_eco,max_delays_ns,0.909
wsf_top_metal_eco,period_ns,0.909
wsf_top_metal_eco,power_mw,156.808
wsf_top_metal_eco,setup_slack_ns,0.012625
wsf_top_metal_eco,synth_cells,11318
wsf_top_metal_eco,timed_endpoints,16724
wsf_top_metal_eco,wire_length_um,263815
