name,figure,value
slice,bench_bist_cycles,5239
slice,bench_latency_list_next_bucket_request_cycles,184
slice,bench_latency_list_remote_update_request_cycles,33
slice,bench_latency_rescan_next_bucket_request_cycles,283
slice,bench_latency_rescan_remote_update_request_cycles,22
slice,bench_relax_per_cycle,15.998
slice,bench_xbar_per_slice_cycle,0.181
slice,cell_area_um2,10106.4
slice,core_area_um2,34051.3
slice,die_area_um2,34853.4
slice,excepted_endpoints,1790
slice,exceptions,10
slice,hold_slack_ns,0.002836
slice,multicycles,3
slice,period_ns,1.111
slice,power_mw,68.4716
slice,setup_slack_ns,0.005023
slice,synth_cells,75052
slice,timed_endpoints,63241
slice,wire_length_um,523157
tile,bench_bist_cycles,5239
tile,bench_latency_list_next_bucket_request_cycles,184
tile,bench_latency_list_remote_update_request_cycles,33
tile,bench_latency_rescan_next_bucket_request_cycles,283
tile,bench_latency_rescan_remote_update_request_cycles,22
tile,bench_relax_per_cycle,15.998
tile,bench_xbar_per_slice_cycle,0.181
tile,cell_area_um2,6485.81
tile,core_area_um2,362594
tile,die_area_um2,363975
tile,excepted_endpoints,964
tile,exceptions,13
tile,hold_slack_ns,0.000211
tile,max_delays_ns,1.111
tile,period_ns,1.111
tile,power_mw,563.117
tile,setup_slack_ns,0.009594
tile,synth_cells,34703
tile,timed_endpoints,47194
tile,wire_length_um,1.04228e+06
