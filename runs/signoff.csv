name,figure,value
aqm_admit,bench_cells_admitted_per_cycle,1
aqm_admit,bench_cells_admitted_per_cycle_from_free_lists,1
aqm_admit,bench_cells_dequeued_per_cycle,0.915
aqm_admit,bench_cycles,8150
aqm_admit,bench_one_bank_dequeued_per_cycle_no_input,0.589
aqm_admit,bench_one_bank_dequeued_per_cycle_refused_input,0.335
aqm_admit,bench_one_bank_ready_low_longest_no_input,6
aqm_admit,bench_one_bank_ready_low_longest_refused_input,8
aqm_admit,bench_one_slice_dequeued_per_cycle,0.963
aqm_admit,cell_area_um2,4473.86
aqm_admit,core_area_um2,8924.08
aqm_admit,die_area_um2,9343.29
aqm_admit,excepted_endpoints,0
aqm_admit,exceptions,2
aqm_admit,hold_slack_ns,0.003742
aqm_admit,period_ns,0.941
aqm_admit,power_mw,41.91
aqm_admit,setup_slack_ns,0.009909
aqm_admit,synth_cells,18755
aqm_admit,timed_endpoints,31928
aqm_admit,wire_length_um,156699
aqm_slice,bench_cells_admitted_per_cycle,1
aqm_slice,bench_cells_admitted_per_cycle_from_free_lists,1
aqm_slice,bench_cells_dequeued_per_cycle,0.915
aqm_slice,bench_cycles,8150
aqm_slice,bench_one_bank_dequeued_per_cycle_no_input,0.589
aqm_slice,bench_one_bank_dequeued_per_cycle_refused_input,0.335
aqm_slice,bench_one_bank_ready_low_longest_no_input,6
aqm_slice,bench_one_bank_ready_low_longest_refused_input,8
aqm_slice,bench_one_slice_dequeued_per_cycle,0.963
aqm_slice,cell_area_um2,2568.6
aqm_slice,core_area_um2,6761.59
aqm_slice,die_area_um2,7139.39
aqm_slice,excepted_endpoints,0
aqm_slice,exceptions,2
aqm_slice,hold_slack_ns,0.000729
aqm_slice,period_ns,0.941
aqm_slice,power_mw,68.6165
aqm_slice,setup_slack_ns,0.0073
aqm_slice,synth_cells,11399
aqm_slice,timed_endpoints,12300
aqm_slice,wire_length_um,181685
aqm_top,bench_cells_admitted_per_cycle,1
aqm_top,bench_cells_admitted_per_cycle_from_free_lists,1
aqm_top,bench_cells_dequeued_per_cycle,0.915
aqm_top,bench_cycles,8150
aqm_top,bench_one_bank_dequeued_per_cycle_no_input,0.589
aqm_top,bench_one_bank_dequeued_per_cycle_refused_input,0.335
aqm_top,bench_one_bank_ready_low_longest_no_input,6
aqm_top,bench_one_bank_ready_low_longest_refused_input,8
aqm_top,bench_one_slice_dequeued_per_cycle,0.963
aqm_top,cell_area_um2,6016.96
aqm_top,core_area_um2,94993.5
aqm_top,die_area_um2,96027.8
aqm_top,excepted_endpoints,340
aqm_top,exceptions,14
aqm_top,hold_slack_ns,0.00469
aqm_top,max_delays_ns,0.941
aqm_top,period_ns,0.941
aqm_top,power_mw,368.157
aqm_top,setup_slack_ns,0.046368
aqm_top,synth_cells,21332
aqm_top,timed_endpoints,32004
aqm_top,wire_length_um,820809
