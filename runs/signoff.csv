name,figure,value
dqe_slice,bench_dequeue_latency_cycles,8
dqe_slice,bench_pointer_chase_cycles,8
dqe_slice,bench_r_beats_per_cycle,1
dqe_slice,bench_slice_descriptors_per_cycle,1
dqe_slice,cell_area_um2,3431.2
dqe_slice,core_area_um2,10696.8
dqe_slice,die_area_um2,11148.9
dqe_slice,excepted_endpoints,0
dqe_slice,exceptions,2
dqe_slice,hold_slack_ns,0.014002
dqe_slice,period_ns,1.111
dqe_slice,power_mw,85.0941
dqe_slice,setup_slack_ns,0.051656
dqe_slice,synth_cells,25339
dqe_slice,timed_endpoints,15554
dqe_slice,wire_length_um,296222
