name,figure,value
oce_slice,bench_ext_latency_cycles,10
oce_slice,bench_pass_cycles,256
oce_slice,bench_sector_cycles,128
oce_slice,bench_shared_sector_cycles,168.22
oce_slice,cell_area_um2,2506.91
oce_slice,core_area_um2,23912.9
oce_slice,die_area_um2,24588.3
oce_slice,excepted_endpoints,0
oce_slice,exceptions,2
oce_slice,hold_slack_ns,0.008814
oce_slice,period_ns,1
oce_slice,power_mw,39.857
oce_slice,setup_slack_ns,0.074568
oce_slice,synth_cells,13856
oce_slice,timed_endpoints,11276
oce_slice,wire_length_um,177721
