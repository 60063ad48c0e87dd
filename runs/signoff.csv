name,figure,value
crt_order,cell_area_um2,979.863
crt_order,core_area_um2,3763.39
crt_order,die_area_um2,4033.41
crt_order,excepted_endpoints,0
crt_order,exceptions,2
crt_order,hold_slack_ns,0.00849
crt_order,period_ns,1.111
crt_order,power_mw,32.8899
crt_order,setup_slack_ns,-0.002921
crt_order,synth_cells,6345
crt_order,timed_endpoints,3460
crt_order,wire_length_um,51119.2
crt_slice,bench_snoop_response_cycles,4
crt_slice,cell_area_um2,5909.8
crt_slice,core_area_um2,12893.9
crt_slice,die_area_um2,13392.1
crt_slice,excepted_endpoints,0
crt_slice,exceptions,2
crt_slice,hold_slack_ns,0.002611
crt_slice,period_ns,1.111
crt_slice,power_mw,93.6754
crt_slice,setup_slack_ns,-0.2361
crt_slice,synth_cells,26716
crt_slice,timed_endpoints,29832
crt_slice,wire_length_um,551009
