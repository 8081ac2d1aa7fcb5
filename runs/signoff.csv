name,figure,value
torne_ats,bench_cycles,8725
torne_ats,bench_descriptors_per_1000_cycles,1000
torne_ats,bench_enqueue_latency_cycles,8
torne_ats,bench_release_latency_cycles,8
torne_ats,bench_workload_end_ns,10883
torne_ats,bench_workload_start_ns,5883
torne_ats,cell_area_um2,8844.27
torne_ats,core_area_um2,31945.5
torne_ats,die_area_um2,33540
torne_ats,excepted_endpoints,612
torne_ats,exceptions,16
torne_ats,hold_slack_ns,0.00633
torne_ats,max_delays_ns,1.25
torne_ats,period_ns,1.25
torne_ats,power_mw,118.268
torne_ats,setup_slack_ns,0.155798
torne_ats,synth_cells,52666
torne_ats,timed_endpoints,43361
torne_ats,wire_length_um,414428
torne_ats-eco,bench_cycles,8725
torne_ats-eco,bench_descriptors_per_1000_cycles,1000
torne_ats-eco,bench_enqueue_latency_cycles,8
torne_ats-eco,bench_release_latency_cycles,8
torne_ats-eco,bench_workload_end_ns,10883
torne_ats-eco,bench_workload_start_ns,5883
torne_ats-eco,cell_area_um2,8852.84
torne_ats-eco,cells_added_or_resized,108
torne_ats-eco,core_area_um2,31945.5
torne_ats-eco,die_area_um2,33540
torne_ats-eco,excepted_endpoints,612
torne_ats-eco,exceptions,16
torne_ats-eco,hold_slack_ns,0.006587
torne_ats-eco,max_delays_ns,1.25
torne_ats-eco,period_ns,1.25
torne_ats-eco,power_mw,118.288
torne_ats-eco,setup_slack_ns,0.154261
torne_ats-eco,synth_cells,53391
torne_ats-eco,timed_endpoints,43361
torne_ats-eco,wire_length_um,416343
torne_ats_900,bench_cycles,9202
torne_ats_900,bench_descriptors_per_1000_cycles,1000
torne_ats_900,bench_enqueue_latency_cycles,8
torne_ats_900,bench_release_latency_cycles,8
torne_ats_900,bench_workload_end_ns,10211
torne_ats_900,bench_workload_start_ns,5763
torne_ats_900,cell_area_um2,8876.1
torne_ats_900,core_area_um2,31945.5
torne_ats_900,die_area_um2,33540
torne_ats_900,excepted_endpoints,612
torne_ats_900,exceptions,16
torne_ats_900,hold_slack_ns,0.006213
torne_ats_900,max_delays_ns,1.111
torne_ats_900,period_ns,1.111
torne_ats_900,power_mw,126.495
torne_ats_900,setup_slack_ns,0.11358
torne_ats_900,synth_cells,52666
torne_ats_900,timed_endpoints,43361
torne_ats_900,wire_length_um,414836
torne_ats-metal,bench_cycles,8725
torne_ats-metal,bench_descriptors_per_1000_cycles,1000
torne_ats-metal,bench_enqueue_latency_cycles,8
torne_ats-metal,bench_release_latency_cycles,8
torne_ats-metal,bench_workload_end_ns,10883
torne_ats-metal,bench_workload_start_ns,5883
torne_ats-metal,cell_area_um2,8844.27
torne_ats-metal,core_area_um2,31945.5
torne_ats-metal,die_area_um2,33540
torne_ats-metal,excepted_endpoints,612
torne_ats-metal,exceptions,16
torne_ats-metal,hold_slack_ns,0.00633
torne_ats-metal,max_delays_ns,1.25
torne_ats-metal,period_ns,1.25
torne_ats-metal,power_mw,118.361
torne_ats-metal,setup_slack_ns,0.155799
torne_ats-metal,synth_cells,53059
torne_ats-metal,timed_endpoints,43361
torne_ats-metal,wire_length_um,415134
torne_ats_900-metal,bench_cycles,9202
torne_ats_900-metal,bench_descriptors_per_1000_cycles,1000
torne_ats_900-metal,bench_enqueue_latency_cycles,8
torne_ats_900-metal,bench_release_latency_cycles,8
torne_ats_900-metal,bench_workload_end_ns,10211
torne_ats_900-metal,bench_workload_start_ns,5763
torne_ats_900-metal,cell_area_um2,8876.1
torne_ats_900-metal,core_area_um2,31945.5
torne_ats_900-metal,die_area_um2,33540
torne_ats_900-metal,excepted_endpoints,612
torne_ats_900-metal,exceptions,16
torne_ats_900-metal,hold_slack_ns,0.006213
torne_ats_900-metal,max_delays_ns,1.111
torne_ats_900-metal,period_ns,1.111
torne_ats_900-metal,power_mw,126.6
torne_ats_900-metal,setup_slack_ns,0.113523
torne_ats_900-metal,synth_cells,53059
torne_ats_900-metal,timed_endpoints,43361
torne_ats_900-metal,wire_length_um,415688
