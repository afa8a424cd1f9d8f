name,figure,value
oce_slice,bench_ext_latency_cycles,10
oce_slice,bench_pass_cycles,256
oce_slice,bench_sector_cycles,128
oce_slice,bench_shared_sector_cycles,168.22
oce_slice,cell_area_um2,2505.46
oce_slice,core_area_um2,23912.9
oce_slice,die_area_um2,24588.3
oce_slice,excepted_endpoints,0
oce_slice,exceptions,2
oce_slice,hold_slack_ns,0.009217
oce_slice,period_ns,1
oce_slice,power_mw,39.9837
oce_slice,setup_slack_ns,0.143114
oce_slice,synth_cells,13873
oce_slice,timed_endpoints,11276
oce_slice,wire_length_um,178610
oce_slice_b0,bench_both_busy_recovery_sector_cycles,1152
oce_slice_b0,bench_both_busy_write_sector_cycles,144
oce_slice_b0,bench_ext_latency_cycles,10
oce_slice_b0,bench_pass_cycles,256
oce_slice_b0,bench_recovery_wait_cycles,1091
oce_slice_b0,bench_recovery_wait_turns,8
oce_slice_b0,bench_sector_cycles,128
oce_slice_b0,bench_shared_sector_cycles,168.22
oce_slice_b0,bench_write_wait_turns,1
oce_slice_b0,cell_area_um2,2518.05
oce_slice_b0,core_area_um2,23912.9
oce_slice_b0,die_area_um2,24588.3
oce_slice_b0,eco_cells_added_or_moved,128
oce_slice_b0,excepted_endpoints,0
oce_slice_b0,exceptions,2
oce_slice_b0,hold_slack_ns,0.008825
oce_slice_b0,period_ns,1
oce_slice_b0,power_mw,39.9739
oce_slice_b0,setup_slack_ns,0.143529
oce_slice_b0,synth_cells,13951
oce_slice_b0,timed_endpoints,11276
oce_slice_b0,wire_length_um,179549
oce_top,bench_ext_latency_cycles,10
oce_top,bench_pass_cycles,256
oce_top,bench_sector_cycles,128
oce_top,bench_shared_sector_cycles,168.22
oce_top,cell_area_um2,8186.57
oce_top,core_area_um2,165319
oce_top,die_area_um2,168922
oce_top,excepted_endpoints,4
oce_top,exceptions,10
oce_top,hold_slack_ns,0.008407
oce_top,max_delays_ns,1
oce_top,period_ns,1
oce_top,power_mw,201.836
oce_top,setup_slack_ns,0.01505
oce_top,synth_cells,34672
oce_top,timed_endpoints,46792
oce_top,wire_length_um,1.09936e+06
oce_top_b0,bench_both_busy_recovery_sector_cycles,1152
oce_top_b0,bench_both_busy_write_sector_cycles,144
oce_top_b0,bench_ext_latency_cycles,10
oce_top_b0,bench_pass_cycles,256
oce_top_b0,bench_recovery_wait_cycles,1091
oce_top_b0,bench_recovery_wait_turns,8
oce_top_b0,bench_sector_cycles,128
oce_top_b0,bench_shared_sector_cycles,168.22
oce_top_b0,bench_write_wait_turns,1
oce_top_b0,cell_area_um2,8191.66
oce_top_b0,core_area_um2,165319
oce_top_b0,die_area_um2,168922
oce_top_b0,eco_cells_changed,56
oce_top_b0,excepted_endpoints,4
oce_top_b0,exceptions,10
oce_top_b0,hold_slack_ns,0.009198
oce_top_b0,max_delays_ns,1
oce_top_b0,period_ns,1
oce_top_b0,power_mw,201.584
oce_top_b0,setup_slack_ns,0.013698
oce_top_b0,synth_cells,34787
oce_top_b0,timed_endpoints,46804
oce_top_b0,wire_length_um,1.09984e+06
