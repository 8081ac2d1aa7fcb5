name,figure,value
torne_ats,bench_cycles,8725
torne_ats,bench_descriptors_per_1000_cycles,1000
torne_ats,bench_enqueue_latency_cycles,8
torne_ats,bench_release_latency_cycles,8
torne_ats,bench_workload_end_ns,10883
torne_ats,bench_workload_start_ns,5883
torne_ats,cell_area_um2,8729.7
torne_ats,core_area_um2,31953.4
torne_ats,die_area_um2,33548.1
torne_ats,excepted_endpoints,20750
torne_ats,exceptions,20
torne_ats,hold_slack_ns,0.00411
torne_ats,max_delays_ns,1.25
torne_ats,period_ns,1.25
torne_ats,power_mw,118.381
torne_ats,setup_slack_ns,0.067954
torne_ats,synth_cells,52702
torne_ats,timed_endpoints,43178
torne_ats,wire_length_um,413224
