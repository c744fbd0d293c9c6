name,figure,value
sdt_lane_group,bench_partition_latency_cycles,8
sdt_lane_group,bench_symbol_throughput_pct,100
sdt_lane_group,cell_area_um2,386536
sdt_lane_group,core_area_um2,1.04235e+06
sdt_lane_group,die_area_um2,1.05548e+06
sdt_lane_group,excepted_endpoints,8
sdt_lane_group,exceptions,6
sdt_lane_group,hold_slack_ns,0.068343
sdt_lane_group,period_ns,7.2727
sdt_lane_group,power_mw,45.6905
sdt_lane_group,setup_slack_ns,0.503
sdt_lane_group,synth_cells,21275
sdt_lane_group,timed_endpoints,16196
sdt_lane_group,wire_length_um,1.01026e+06
sdt_top,bench_symbol_throughput_pct,100
sdt_top,bench_trigger_latency_cycles,15
sdt_top,bench_trigger_latency_spread_cycles,0
sdt_top,cell_area_um2,468233
sdt_top,core_area_um2,5.33276e+06
sdt_top,die_area_um2,5.36173e+06
sdt_top,excepted_endpoints,8278
sdt_top,exceptions,10
sdt_top,hold_slack_ns,0.074958
sdt_top,max_delays_ns,61.8181
sdt_top,period_ns,7.2727
sdt_top,power_mw,206.692
sdt_top,setup_slack_ns,-0.084726
sdt_top,synth_cells,17287
sdt_top,timed_endpoints,25332
sdt_top,wire_length_um,2.61505e+06
