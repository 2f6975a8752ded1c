name,figure,value
geoduck_res,bench_cycles,9745
geoduck_res,bench_decision_latency_cycles,30
geoduck_res,bench_lanes,4
geoduck_res,bench_samples_per_cycle,4.002
geoduck_res,cell_area_um2,14302.5
geoduck_res,core_area_um2,76430.7
geoduck_res,die_area_um2,79456.3
geoduck_res,excepted_endpoints,840
geoduck_res,exceptions,18
geoduck_res,hold_slack_ns,-0.000478
geoduck_res,lane_efficiency,1.0005
geoduck_res,max_delays_ns,15.8888
geoduck_res,period_ns,0.8888
geoduck_res,power_mw,100.808
geoduck_res,setup_slack_ns,0.010058
geoduck_res,synth_cells,94303
geoduck_res,timed_endpoints,58648
geoduck_res,wire_length_um,837837
