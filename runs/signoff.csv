name,figure,value
spu_slice,bench_host_lines_per_kcycle,500
spu_slice,bench_read_latency_cycles,7
spu_slice,bench_workload_window_end_ns,7815
spu_slice,bench_workload_window_start_ns,3098
spu_slice,cell_area_um2,12382.7
spu_slice,core_area_um2,25204.7
spu_slice,die_area_um2,25895.2
spu_slice,excepted_endpoints,0
spu_slice,exceptions,4
spu_slice,hold_slack_ns,-0.063061
spu_slice,period_ns,0.9434
spu_slice,power_mw,36.0846
spu_slice,setup_slack_ns,-0.186115
spu_slice,synth_cells,71402
spu_slice,timed_endpoints,57990
spu_slice,wire_length_um,556080
