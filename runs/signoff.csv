name,figure,value
bin_slice,bench_axi_beats_per_cycle,0.66
bin_slice,bench_bin_tests_per_active_cycle,32
bin_slice,bench_bin_tests_per_cycle,32
bin_slice,bench_bin_tests_per_cycle_measured,32
bin_slice,bench_cycles,49400
bin_slice,bench_walker_lost_cycles,0
bin_slice,bench_walker_stall_cycles,2
bin_slice,bench_workload_end_ns,43899
bin_slice,bench_workload_start_ns,459
bin_slice,cell_area_um2,4267.81
bin_slice,core_area_um2,6625.15
bin_slice,die_area_um2,7054.39
bin_slice,excepted_endpoints,0
bin_slice,exceptions,2
bin_slice,hold_slack_ns,0.004356
bin_slice,period_ns,0.8889
bin_slice,power_mw,1.85412
bin_slice,setup_slack_ns,0.035665
bin_slice,synth_cells,20434
bin_slice,timed_endpoints,24986
bin_slice,wire_length_um,133085
faaborg_bin,bench_axi_beats_per_cycle,0.66
faaborg_bin,bench_bin_tests_per_active_cycle,32
faaborg_bin,bench_bin_tests_per_cycle,32
faaborg_bin,bench_bin_tests_per_cycle_measured,32
faaborg_bin,bench_cycles,49400
faaborg_bin,bench_walker_lost_cycles,0
faaborg_bin,bench_walker_stall_cycles,2
faaborg_bin,bench_workload_end_ns,43899
faaborg_bin,bench_workload_start_ns,459
faaborg_bin,cell_area_um2,11718.7
faaborg_bin,core_area_um2,107304
faaborg_bin,die_area_um2,108802
faaborg_bin,excepted_endpoints,340
faaborg_bin,exceptions,13
faaborg_bin,hold_slack_ns,-0.001243
faaborg_bin,max_delays_ns,10.8889
faaborg_bin,period_ns,0.8889
faaborg_bin,power_mw,379.388
faaborg_bin,setup_slack_ns,0.010057
faaborg_bin,synth_cells,48037
faaborg_bin,timed_endpoints,69802
faaborg_bin,wire_length_um,1.15883e+06
