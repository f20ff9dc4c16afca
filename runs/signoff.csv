name,figure,value
geyser_vfu,bench_merge_width,2
geyser_vfu,bench_return_latency,11
geyser_vfu,bench_vec4_cycles,16
geyser_vfu,bench_workload_end_ns,12097
geyser_vfu,bench_workload_start_ns,402.5
geyser_vfu,cell_area_um2,10749
geyser_vfu,core_area_um2,217720
geyser_vfu,die_area_um2,219864
geyser_vfu,excepted_endpoints,456
geyser_vfu,exceptions,8
geyser_vfu,hold_slack_ns,-0.069408
geyser_vfu,max_delays_ns,11
geyser_vfu,period_ns,1
geyser_vfu,power_mw,370.066
geyser_vfu,setup_slack_ns,-0.255285
geyser_vfu,synth_cells,41974
geyser_vfu,timed_endpoints,50576
geyser_vfu,vec4_fetch_cost,32
geyser_vfu,wire_length_um,1.43842e+06
vfu_slice,bench_merge_width,2
vfu_slice,bench_return_latency,11
vfu_slice,bench_vec4_cycles,16
vfu_slice,bench_workload_end_ns,12097
vfu_slice,bench_workload_start_ns,402.5
vfu_slice,cell_area_um2,6206.2
vfu_slice,core_area_um2,19380.9
vfu_slice,die_area_um2,20155.4
vfu_slice,excepted_endpoints,0
vfu_slice,exceptions,2
vfu_slice,hold_slack_ns,0.00096
vfu_slice,period_ns,1
vfu_slice,power_mw,43.1269
vfu_slice,setup_slack_ns,-0.078451
vfu_slice,synth_cells,30988
vfu_slice,timed_endpoints,26352
vfu_slice,wire_length_um,486736
