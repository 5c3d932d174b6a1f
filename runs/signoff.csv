name,figure,value
spu_slice,bench_host_lines_per_kcycle,500
spu_slice,bench_read_latency_cycles,7
spu_slice,bench_workload_window_end_ns,7816
spu_slice,bench_workload_window_start_ns,3099
spu_slice,cell_area_um2,12543.3
spu_slice,core_area_um2,25119.1
spu_slice,die_area_um2,25808.4
spu_slice,excepted_endpoints,0
spu_slice,exceptions,4
spu_slice,hold_slack_ns,0.002509
spu_slice,period_ns,0.9434
spu_slice,power_mw,39.1701
spu_slice,setup_slack_ns,0.015767
spu_slice,synth_cells,69108
spu_slice,timed_endpoints,58208
spu_slice,wire_length_um,557372
spu_top,bench_host_lines_per_kcycle,500
spu_top,bench_read_latency_cycles,7
spu_top,bench_workload_window_end_ns,7816
spu_top,bench_workload_window_start_ns,3099
spu_top,cell_area_um2,9730.5
spu_top,core_area_um2,280756
spu_top,die_area_um2,283155
spu_top,excepted_endpoints,8
spu_top,exceptions,8
spu_top,hold_slack_ns,0.003028
spu_top,max_delays_ns,10.9434
spu_top,period_ns,0.9434
spu_top,power_mw,355.606
spu_top,setup_slack_ns,0.000468
spu_top,synth_cells,34644
spu_top,timed_endpoints,61670
spu_top,wire_length_um,1.98539e+06
