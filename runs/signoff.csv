name,figure,value
geoduck_res,bench_cycles,9745
geoduck_res,bench_decision_latency_cycles,30
geoduck_res,bench_lanes,4
geoduck_res,bench_samples_per_cycle,4.002
geoduck_res,cell_area_um2,15010.2
geoduck_res,core_area_um2,76430.7
geoduck_res,die_area_um2,79456.3
geoduck_res,excepted_endpoints,840
geoduck_res,exceptions,18
geoduck_res,hold_slack_ns,-0.042018
geoduck_res,lane_efficiency,1.0005
geoduck_res,max_delays_ns,15.8888
geoduck_res,period_ns,0.8888
geoduck_res,power_mw,100.559
geoduck_res,setup_slack_ns,0.001287
geoduck_res,synth_cells,98130
geoduck_res,timed_endpoints,58648
geoduck_res,wire_length_um,881784
