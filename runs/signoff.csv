name,figure,value
vfu_slice,bench_merge_width,2
vfu_slice,bench_return_latency,9
vfu_slice,bench_vec4_cycles,16
vfu_slice,bench_workload_end_ns,4319
vfu_slice,bench_workload_start_ns,402.5
vfu_slice,cell_area_um2,6206.2
vfu_slice,core_area_um2,19380.9
vfu_slice,die_area_um2,20155.4
vfu_slice,excepted_endpoints,0
vfu_slice,exceptions,2
vfu_slice,hold_slack_ns,0.00096
vfu_slice,period_ns,1
vfu_slice,power_mw,42.3874
vfu_slice,setup_slack_ns,-0.078451
vfu_slice,synth_cells,30988
vfu_slice,timed_endpoints,26352
vfu_slice,wire_length_um,486736
