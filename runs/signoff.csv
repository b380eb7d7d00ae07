name,figure,value
ptc_bank,bench_hit_latency_cycles,8
ptc_bank,bench_hit_lookups_per_kcycle,2000
ptc_bank,bench_workload_from_ns,3614
ptc_bank,bench_workload_to_ns,11614
ptc_bank,cell_area_um2,1662.72
ptc_bank,core_area_um2,10339
ptc_bank,die_area_um2,10850
ptc_bank,excepted_endpoints,0
ptc_bank,exceptions,2
ptc_bank,hold_slack_ns,-0.03571
ptc_bank,period_ns,1
ptc_bank,power_mw,27.536
ptc_bank,setup_slack_ns,-0.026224
ptc_bank,synth_cells,8666
ptc_bank,timed_endpoints,7574
ptc_bank,wire_length_um,150186
ptc_miss,bench_hit_latency_cycles,8
ptc_miss,bench_hit_lookups_per_kcycle,2000
ptc_miss,bench_workload_from_ns,3614
ptc_miss,bench_workload_to_ns,11614
ptc_miss,cell_area_um2,6101.21
ptc_miss,core_area_um2,15032.6
ptc_miss,die_area_um2,15610
ptc_miss,excepted_endpoints,244
ptc_miss,exceptions,14
ptc_miss,hold_slack_ns,-0.015068
ptc_miss,max_delays_ns,1
ptc_miss,period_ns,1
ptc_miss,power_mw,68.3261
ptc_miss,setup_slack_ns,-0.034167
ptc_miss,synth_cells,33029
ptc_miss,timed_endpoints,29072
ptc_miss,wire_length_um,344338
