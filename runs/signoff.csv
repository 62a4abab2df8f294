name,figure,value
dqe_slice,bench_dequeue_latency_cycles,8
dqe_slice,bench_pointer_chase_cycles,8
dqe_slice,bench_r_beats_per_cycle,1
dqe_slice,bench_slice_descriptors_per_cycle,1
dqe_slice,cell_area_um2,3817.16
dqe_slice,core_area_um2,10696.8
dqe_slice,die_area_um2,11148.9
dqe_slice,excepted_endpoints,0
dqe_slice,exceptions,2
dqe_slice,hold_slack_ns,0.009508
dqe_slice,liberty_power_mw,11.2542
dqe_slice,period_ns,1.111
dqe_slice,power_mw,41.2542
dqe_slice,register_file_power_mw,5.57111
dqe_slice,setup_slack_ns,0.035502
dqe_slice,synth_cells,27971
dqe_slice,timed_endpoints,16730
dqe_slice,wire_length_um,318121
dqe_top,bench_dequeue_latency_cycles,8
dqe_top,bench_pointer_chase_cycles,8
dqe_top,bench_r_beats_per_cycle,1
dqe_top,bench_slice_descriptors_per_cycle,1
dqe_top,cell_area_um2,10572.1
dqe_top,core_area_um2,76851.4
dqe_top,die_area_um2,79514.8
dqe_top,excepted_endpoints,600
dqe_top,exceptions,26
dqe_top,hold_slack_ns,0.012323
dqe_top,liberty_power_mw,69.1693
dqe_top,max_delays_ns,9.833
dqe_top,period_ns,1.111
dqe_top,power_mw,195.169
dqe_top,setup_slack_ns,0.043245
dqe_top,synth_cells,42768
dqe_top,timed_endpoints,80964
dqe_top,wire_length_um,1.37576e+06
dqe_top_eco1,bench_dequeue_latency_cycles,8
dqe_top_eco1,bench_pointer_chase_cycles,8
dqe_top_eco1,bench_r_beats_per_cycle,1
dqe_top_eco1,bench_slice_descriptors_per_cycle,1
dqe_top_eco1,cell_area_um2,8104.98
dqe_top_eco1,core_area_um2,76851.4
dqe_top_eco1,die_area_um2,79514.8
dqe_top_eco1,excepted_endpoints,600
dqe_top_eco1,exceptions,26
dqe_top_eco1,hold_slack_ns,0.011424
dqe_top_eco1,max_delays_ns,9.833
dqe_top_eco1,period_ns,1.111
dqe_top_eco1,power_mw,250.639
dqe_top_eco1,setup_slack_ns,0.050798
dqe_top_eco1,synth_cells,34409
dqe_top_eco1,timed_endpoints,62232
dqe_top_eco1,wire_length_um,1.14492e+06
dqe_top_eco2,bench_dequeue_latency_cycles,8
dqe_top_eco2,bench_pointer_chase_cycles,8
dqe_top_eco2,bench_r_beats_per_cycle,1
dqe_top_eco2,bench_slice_descriptors_per_cycle,1
dqe_top_eco2,cell_area_um2,10572.1
dqe_top_eco2,core_area_um2,76851.4
dqe_top_eco2,die_area_um2,79514.8
dqe_top_eco2,excepted_endpoints,600
dqe_top_eco2,exceptions,26
dqe_top_eco2,hold_slack_ns,0.012323
dqe_top_eco2,liberty_power_mw,69.1698
dqe_top_eco2,max_delays_ns,9.833
dqe_top_eco2,period_ns,1.111
dqe_top_eco2,power_mw,195.17
dqe_top_eco2,setup_slack_ns,0.042711
dqe_top_eco2,synth_cells,42948
dqe_top_eco2,timed_endpoints,80966
dqe_top_eco2,wire_length_um,1.37603e+06
