name,figure,value
torne_ats,bench_cycles,8725
torne_ats,bench_descriptors_per_1000_cycles,1000
torne_ats,bench_enqueue_latency_cycles,8
torne_ats,bench_release_latency_cycles,8
torne_ats,bench_workload_end_ns,10883
torne_ats,bench_workload_start_ns,5883
torne_ats,cell_area_um2,8809.47
torne_ats,core_area_um2,31953.4
torne_ats,die_area_um2,33548.1
torne_ats,excepted_endpoints,612
torne_ats,exceptions,16
torne_ats,hold_slack_ns,0.00558
torne_ats,max_delays_ns,1.25
torne_ats,period_ns,1.25
torne_ats,power_mw,117.664
torne_ats,setup_slack_ns,0.168119
torne_ats,synth_cells,52702
torne_ats,timed_endpoints,43361
torne_ats,wire_length_um,415748
torne_ats-eco,bench_cycles,8725
torne_ats-eco,bench_descriptors_per_1000_cycles,1000
torne_ats-eco,bench_enqueue_latency_cycles,8
torne_ats-eco,bench_release_latency_cycles,8
torne_ats-eco,bench_workload_end_ns,10883
torne_ats-eco,bench_workload_start_ns,5883
torne_ats-eco,cell_area_um2,8740.72
torne_ats-eco,cells_added_or_resized,108
torne_ats-eco,core_area_um2,31953.4
torne_ats-eco,die_area_um2,33548.1
torne_ats-eco,excepted_endpoints,612
torne_ats-eco,exceptions,16
torne_ats-eco,hold_slack_ns,0.005119
torne_ats-eco,max_delays_ns,1.25
torne_ats-eco,period_ns,1.25
torne_ats-eco,power_mw,118.402
torne_ats-eco,setup_slack_ns,0.133919
torne_ats-eco,synth_cells,53427
torne_ats-eco,timed_endpoints,43291
torne_ats-eco,wire_length_um,415037
torne_ats_900,bench_cycles,9202
torne_ats_900,bench_descriptors_per_1000_cycles,1000
torne_ats_900,bench_enqueue_latency_cycles,8
torne_ats_900,bench_release_latency_cycles,8
torne_ats_900,bench_workload_end_ns,10211
torne_ats_900,bench_workload_start_ns,5763
torne_ats_900,cell_area_um2,8883.51
torne_ats_900,core_area_um2,31953.4
torne_ats_900,die_area_um2,33548.1
torne_ats_900,excepted_endpoints,612
torne_ats_900,exceptions,16
torne_ats_900,hold_slack_ns,0.003976
torne_ats_900,max_delays_ns,1.111
torne_ats_900,period_ns,1.111
torne_ats_900,power_mw,126.465
torne_ats_900,setup_slack_ns,0.145978
torne_ats_900,synth_cells,52702
torne_ats_900,timed_endpoints,43361
torne_ats_900,wire_length_um,416407
