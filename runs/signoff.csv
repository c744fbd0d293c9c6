name,figure,value
sdt_lane_group,bench_partition_latency_cycles,8
sdt_lane_group,bench_symbol_throughput_pct,100
sdt_lane_group,cell_area_um2,357778
sdt_lane_group,core_area_um2,987462
sdt_lane_group,die_area_um2,1.01309e+06
sdt_lane_group,excepted_endpoints,0
sdt_lane_group,exceptions,4
sdt_lane_group,hold_slack_ns,0.03954
sdt_lane_group,period_ns,7.2727
sdt_lane_group,power_mw,43.629
sdt_lane_group,setup_slack_ns,0.358161
sdt_lane_group,synth_cells,18261
sdt_lane_group,timed_endpoints,15604
sdt_lane_group,wire_length_um,931736
