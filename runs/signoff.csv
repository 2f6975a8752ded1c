name,figure,value
geoduck_res,bench_cycles,9745
geoduck_res,bench_decision_latency_cycles,30
geoduck_res,bench_lanes,4
geoduck_res,bench_samples_per_cycle,4.002
geoduck_res,cell_area_um2,13945
geoduck_res,core_area_um2,76430.7
geoduck_res,die_area_um2,79456.3
geoduck_res,excepted_endpoints,872
geoduck_res,exceptions,18
geoduck_res,hold_slack_ns,0.004108
geoduck_res,lane_efficiency,1.0005
geoduck_res,max_delays_ns,15.8888
geoduck_res,period_ns,0.8888
geoduck_res,power_mw,86.9276
geoduck_res,setup_slack_ns,0.010496
geoduck_res,synth_cells,89273
geoduck_res,timed_endpoints,58906
geoduck_res,wire_length_um,840503
geoduck_res,workload_power_mw,40.9276
geoduck_res_eco,bench_cycles,9745
geoduck_res_eco,bench_decision_latency_cycles,30
geoduck_res_eco,bench_lanes,4
geoduck_res_eco,bench_samples_per_cycle,4.002
geoduck_res_eco,cell_area_um2,13960.4
geoduck_res_eco,changed_share,0.00146741
geoduck_res_eco,core_area_um2,76430.7
geoduck_res_eco,die_area_um2,79456.3
geoduck_res_eco,excepted_endpoints,872
geoduck_res_eco,exceptions,18
geoduck_res_eco,hold_slack_ns,0.0054
geoduck_res_eco,lane_efficiency,1.0005
geoduck_res_eco,max_delays_ns,15.8888
geoduck_res_eco,period_ns,0.8888
geoduck_res_eco,power_mw,86.9921
geoduck_res_eco,setup_slack_ns,0.010279
geoduck_res_eco,synth_cells,89273
geoduck_res_eco,timed_endpoints,58906
geoduck_res_eco,wire_length_um,845192
geoduck_res_eco,workload_power_mw,40.9921
