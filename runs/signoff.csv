name,figure,value
crt_order,cell_area_um2,981.001
crt_order,core_area_um2,3763.39
crt_order,die_area_um2,4033.41
crt_order,excepted_endpoints,0
crt_order,exceptions,2
crt_order,hold_slack_ns,0.010251
crt_order,period_ns,1.111
crt_order,power_mw,32.8938
crt_order,setup_slack_ns,0.005461
crt_order,synth_cells,6345
crt_order,timed_endpoints,3460
crt_order,wire_length_um,51168.5
crt_slice,bench_snoop_response_cycles,4
crt_slice,cell_area_um2,5766.51
crt_slice,core_area_um2,12893.9
crt_slice,die_area_um2,13392.1
crt_slice,excepted_endpoints,0
crt_slice,exceptions,2
crt_slice,hold_slack_ns,0.009009
crt_slice,period_ns,1.111
crt_slice,power_mw,91.9052
crt_slice,setup_slack_ns,0.015728
crt_slice,synth_cells,26685
crt_slice,timed_endpoints,29832
crt_slice,wire_length_um,498241
crt_top,bench_cycles,1160
crt_top,bench_idle_end_ns,3026.9
crt_top,bench_idle_start_ns,249.4
crt_top,bench_mixed_gbps,230.4
crt_top,bench_random_gbps,147.3
crt_top,bench_read_gbps,149.6
crt_top,bench_snoop_response_cycles,4
crt_top,bench_throughput_gbps,230.4
crt_top,bench_workload_end_ns,799.4
crt_top,bench_workload_start_ns,188.3
crt_top,cell_area_um2,8728.32
crt_top,core_area_um2,139950
crt_top,die_area_um2,141794
crt_top,excepted_endpoints,412
crt_top,exceptions,16
crt_top,hold_slack_ns,-0.028186
crt_top,max_delays_ns,1.111
crt_top,period_ns,1.111
crt_top,power_mw,441.222
crt_top,setup_slack_ns,-0.080456
crt_top,synth_cells,23468
crt_top,timed_endpoints,54408
crt_top,wire_length_um,1.62887e+06
