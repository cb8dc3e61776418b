name,figure,value
bin_slice,bench_axi_beats_per_cycle,0.66
bin_slice,bench_bin_tests_per_active_cycle,32
bin_slice,bench_bin_tests_per_cycle,32
bin_slice,bench_bin_tests_per_cycle_measured,32
bin_slice,bench_clock_gates_closed,319
bin_slice,bench_clock_gates_seen,319
bin_slice,bench_cycles,66711
bin_slice,bench_lone_point_cycles,33
bin_slice,bench_lone_point_write_cycles,19
bin_slice,bench_one_slice_bin_tests_per_cycle,32
bin_slice,bench_one_slice_blocks_per_cycle,1
bin_slice,bench_one_slice_stall_cycles,0
bin_slice,bench_walker_lost_cycles,0
bin_slice,bench_walker_stall_cycles,2
bin_slice,bench_workload_end_ns,59289
bin_slice,bench_workload_start_ns,459
bin_slice,cell_area_um2,3959.61
bin_slice,core_area_um2,6625.15
bin_slice,die_area_um2,7054.39
bin_slice,excepted_endpoints,0
bin_slice,exceptions,2
bin_slice,hold_slack_ns,0.010387
bin_slice,period_ns,0.8889
bin_slice,power_mw,1.6839
bin_slice,setup_slack_ns,0.03603
bin_slice,synth_cells,20434
bin_slice,timed_endpoints,24986
bin_slice,wire_length_um,134727
faaborg_bin,bench_axi_beats_per_cycle,0.66
faaborg_bin,bench_bin_tests_per_active_cycle,32
faaborg_bin,bench_bin_tests_per_cycle,32
faaborg_bin,bench_bin_tests_per_cycle_measured,32
faaborg_bin,bench_clock_gates_closed,319
faaborg_bin,bench_clock_gates_seen,319
faaborg_bin,bench_cycles,66711
faaborg_bin,bench_fabric_alone_outstanding,10
faaborg_bin,bench_fabric_alone_stale_b_count,10
faaborg_bin,bench_fabric_reset_valid_edges,2
faaborg_bin,bench_flush_end_last_write_slices,8
faaborg_bin,bench_flush_slice_behind_cycles,114
faaborg_bin,bench_list_read_beside_write_in_flush,256
faaborg_bin,bench_list_row_collisions,0
faaborg_bin,bench_lone_point_cycles,33
faaborg_bin,bench_lone_point_write_cycles,19
faaborg_bin,bench_one_slice_bin_tests_per_cycle,32
faaborg_bin,bench_one_slice_blocks_per_cycle,1
faaborg_bin,bench_one_slice_stall_cycles,0
faaborg_bin,bench_walker_lost_cycles,0
faaborg_bin,bench_walker_stall_cycles,2
faaborg_bin,bench_workload_end_ns,59289
faaborg_bin,bench_workload_start_ns,459
faaborg_bin,cell_area_um2,11161.1
faaborg_bin,core_area_um2,100343
faaborg_bin,die_area_um2,101785
faaborg_bin,excepted_endpoints,340
faaborg_bin,exceptions,13
faaborg_bin,hold_slack_ns,0.005444
faaborg_bin,max_delays_ns,10.8889
faaborg_bin,period_ns,0.8889
faaborg_bin,power_mw,376.195
faaborg_bin,setup_slack_ns,0.035714
faaborg_bin,synth_cells,50295
faaborg_bin,timed_endpoints,69860
faaborg_bin,wire_length_um,901225
