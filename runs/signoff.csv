name,figure,value
vcvt,bench_cycles,5404
vcvt,bench_idle_end_ns,5066.25
vcvt,bench_idle_start_ns,3191.25
vcvt,bench_throughput_pct,100
vcvt,bench_workload_end_ns,3008.44
vcvt,bench_workload_start_ns,194.062
vcvt,cell_area_um2,3120.53
vcvt,core_area_um2,55468
vcvt,die_area_um2,56558.9
vcvt,excepted_endpoints,2188
vcvt,exceptions,16
vcvt,hold_slack_ns,0.001053
vcvt,max_delays_ns,0.9375
vcvt,period_ns,0.9375
vcvt,power_mw,84.8324
vcvt,setup_slack_ns,0.012203
vcvt,synth_cells,15222
vcvt,timed_endpoints,20260
vcvt,wire_length_um,333364
vcvt_tile,bench_cycles,5404
vcvt_tile,bench_idle_end_ns,5066.25
vcvt_tile,bench_idle_start_ns,3191.25
vcvt_tile,bench_throughput_pct,100
vcvt_tile,bench_workload_end_ns,3008.44
vcvt_tile,bench_workload_start_ns,194.062
vcvt_tile,cell_area_um2,1787.23
vcvt_tile,core_area_um2,2886.84
vcvt_tile,die_area_um2,3025.06
vcvt_tile,excepted_endpoints,0
vcvt_tile,exceptions,2
vcvt_tile,hold_slack_ns,0.003892
vcvt_tile,period_ns,0.9375
vcvt_tile,power_mw,6.47723
vcvt_tile,setup_slack_ns,0.001914
vcvt_tile,synth_cells,13883
vcvt_tile,timed_endpoints,5882
vcvt_tile,wire_length_um,66421.6
