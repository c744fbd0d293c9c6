name,figure,value
sdt_lane_group,bench_partition_latency_cycles,8
sdt_lane_group,bench_symbol_throughput_pct,100
sdt_lane_group,cell_area_um2,370778
sdt_lane_group,core_area_um2,1.01557e+06
sdt_lane_group,die_area_um2,1.04157e+06
sdt_lane_group,excepted_endpoints,0
sdt_lane_group,exceptions,4
sdt_lane_group,hold_slack_ns,0.04395
sdt_lane_group,period_ns,7.2727
sdt_lane_group,power_mw,44.2748
sdt_lane_group,setup_slack_ns,0.383694
sdt_lane_group,synth_cells,20310
sdt_lane_group,timed_endpoints,15604
sdt_lane_group,wire_length_um,984886
