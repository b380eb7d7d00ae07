name,figure,value
ptc_bank,bench_hit_latency_cycles,8
ptc_bank,bench_hit_latency_under_misses_cycles,8
ptc_bank,bench_hit_lookups_per_kcycle,2000
ptc_bank,bench_workload_from_ns,3619
ptc_bank,bench_workload_to_ns,11619
ptc_bank,cell_area_um2,1743.58
ptc_bank,core_area_um2,9648.46
ptc_bank,die_area_um2,10150
ptc_bank,excepted_endpoints,0
ptc_bank,exceptions,2
ptc_bank,hold_slack_ns,0.009065
ptc_bank,period_ns,1
ptc_bank,power_mw,25.0837
ptc_bank,setup_slack_ns,0.005069
ptc_bank,synth_cells,9008
ptc_bank,timed_endpoints,7708
ptc_bank,wire_length_um,146524
ptc_bank_quota,bench_hit_latency_cycles,8
ptc_bank_quota,bench_hit_latency_under_misses_cycles,8
ptc_bank_quota,bench_hit_lookups_per_kcycle,2000
ptc_bank_quota,bench_workload_from_ns,3619
ptc_bank_quota,bench_workload_to_ns,11619
ptc_bank_quota,cell_area_um2,2161.91
ptc_bank_quota,core_area_um2,9648.46
ptc_bank_quota,die_area_um2,10150
ptc_bank_quota,excepted_endpoints,0
ptc_bank_quota,exceptions,2
ptc_bank_quota,hold_slack_ns,0.006855
ptc_bank_quota,period_ns,1
ptc_bank_quota,power_mw,25.9452
ptc_bank_quota,setup_slack_ns,-0.032718
ptc_bank_quota,synth_cells,11137
ptc_bank_quota,timed_endpoints,9380
ptc_bank_quota,wire_length_um,166640
ptc_miss,bench_hit_latency_cycles,8
ptc_miss,bench_hit_lookups_per_kcycle,2000
ptc_miss,bench_workload_from_ns,3614
ptc_miss,bench_workload_to_ns,11614
ptc_miss,cell_area_um2,6101.21
ptc_miss,core_area_um2,15032.6
ptc_miss,die_area_um2,15610
ptc_miss,excepted_endpoints,244
ptc_miss,exceptions,14
ptc_miss,hold_slack_ns,-0.012748
ptc_miss,max_delays_ns,1
ptc_miss,period_ns,1
ptc_miss,power_mw,68.2668
ptc_miss,setup_slack_ns,-0.02498
ptc_miss,synth_cells,32924
ptc_miss,timed_endpoints,29072
ptc_miss,wire_length_um,352201
ptc_miss_quota,bench_hit_latency_cycles,8
ptc_miss_quota,bench_hit_latency_under_misses_cycles,8
ptc_miss_quota,bench_hit_lookups_per_kcycle,2000
ptc_miss_quota,bench_workload_from_ns,3619
ptc_miss_quota,bench_workload_to_ns,11619
ptc_miss_quota,cell_area_um2,6193.16
ptc_miss_quota,core_area_um2,15032.6
ptc_miss_quota,die_area_um2,15610
ptc_miss_quota,excepted_endpoints,244
ptc_miss_quota,exceptions,14
ptc_miss_quota,hold_slack_ns,0.002104
ptc_miss_quota,max_delays_ns,1
ptc_miss_quota,period_ns,1
ptc_miss_quota,power_mw,67.8807
ptc_miss_quota,setup_slack_ns,-0.022814
ptc_miss_quota,synth_cells,33483
ptc_miss_quota,timed_endpoints,29204
ptc_miss_quota,wire_length_um,367219
ptc_top,bench_hit_latency_cycles,8
ptc_top,bench_hit_lookups_per_kcycle,2000
ptc_top,bench_workload_from_ns,3614
ptc_top,bench_workload_to_ns,11614
ptc_top,cell_area_um2,2546.6
ptc_top,core_area_um2,81772.1
ptc_top,die_area_um2,83208.4
ptc_top,excepted_endpoints,46
ptc_top,exceptions,20
ptc_top,hold_slack_ns,-0.000325
ptc_top,max_delays_ns,1
ptc_top,period_ns,1
ptc_top,power_mw,219.257
ptc_top,setup_slack_ns,0.011802
ptc_top,synth_cells,13644
ptc_top,timed_endpoints,18172
ptc_top,wire_length_um,328037
