name,figure,value
rae_quad,bench_grant_latency_cycles,7
rae_quad,bench_token_cycles_per_update,1
rae_quad,cell_area_um2,3839.79
rae_quad,core_area_um2,79957.4
rae_quad,die_area_um2,81276.1
rae_quad,excepted_endpoints,2836
rae_quad,exceptions,34
rae_quad,hold_slack_ns,0.010353
rae_quad,max_delays_ns,12.361
rae_quad,period_ns,1.25
rae_quad,power_mw,120.022
rae_quad,setup_slack_ns,0.023646
rae_quad,synth_cells,18950
rae_quad,timed_endpoints,20852
rae_quad,wire_length_um,141476
rae_quad_eco,bench_grant_latency_cycles,7
rae_quad_eco,bench_token_cycles_per_update,1
rae_quad_eco,cell_area_um2,3857.02
rae_quad_eco,core_area_um2,79957.4
rae_quad_eco,die_area_um2,81276.1
rae_quad_eco,excepted_endpoints,2836
rae_quad_eco,exceptions,34
rae_quad_eco,hold_slack_ns,0.011999
rae_quad_eco,max_delays_ns,12.361
rae_quad_eco,period_ns,1.25
rae_quad_eco,power_mw,120.167
rae_quad_eco,setup_slack_ns,0.012401
rae_quad_eco,synth_cells,18976
rae_quad_eco,timed_endpoints,20852
rae_quad_eco,wire_length_um,143024
rae_slice,bench_ack_token_cycles,2
rae_slice,bench_notice_cycles_new_row,2
rae_slice,bench_notice_cycles_same_row,1
rae_slice,bench_release_idle_cycles,261
rae_slice,bench_writeback_cycles_per_line,1
rae_slice,cell_area_um2,3105.69
rae_slice,core_area_um2,11020.6
rae_slice,die_area_um2,11488.6
rae_slice,excepted_endpoints,0
rae_slice,exceptions,2
rae_slice,hold_slack_ns,0.012139
rae_slice,period_ns,1.25
rae_slice,power_mw,25.4828
rae_slice,setup_slack_ns,0.018299
rae_slice,synth_cells,18745
rae_slice,timed_endpoints,14330
rae_slice,wire_length_um,136653
