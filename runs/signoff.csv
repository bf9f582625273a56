name,figure,value
xbar_part,bench_egress_gbps,542.95
xbar_part,bench_ingress_gbps,253.66
xbar_part,bench_latency_cycles,8
xbar_part,bench_single_flow_rate,1
xbar_part,bench_unicast_ingress_gbps,542.95
xbar_part,bench_unicast_window_end_ns,430.5
xbar_part,bench_unicast_window_start_ns,147.6
xbar_part,bench_window_end_ns,2114.7
xbar_part,bench_window_start_ns,983.1
xbar_part,cell_area_um2,2821.58
xbar_part,core_area_um2,12385.1
xbar_part,die_area_um2,12420.8
xbar_part,excepted_endpoints,0
xbar_part,exceptions,2
xbar_part,hold_slack_ns,0.013046
xbar_part,period_ns,0.943
xbar_part,power_mw,30.9792
xbar_part,setup_slack_ns,0.047646
xbar_part,synth_cells,10294
xbar_part,timed_endpoints,20176
xbar_part,wire_length_um,179449
xbar_plane,bench_egress_gbps,542.95
xbar_plane,bench_ingress_gbps,253.66
xbar_plane,bench_latency_cycles,8
xbar_plane,bench_single_flow_rate,1
xbar_plane,bench_unicast_ingress_gbps,542.95
xbar_plane,bench_unicast_window_end_ns,430.5
xbar_plane,bench_unicast_window_start_ns,147.6
xbar_plane,bench_window_end_ns,2114.7
xbar_plane,bench_window_start_ns,983.1
xbar_plane,cell_area_um2,5027.11
xbar_plane,core_area_um2,26136.9
xbar_plane,die_area_um2,81411.5
xbar_plane,excepted_endpoints,344
xbar_plane,exceptions,16
xbar_plane,hold_slack_ns,0.010136
xbar_plane,max_delays_ns,29.886
xbar_plane,period_ns,0.943
xbar_plane,power_mw,156.434
xbar_plane,setup_slack_ns,0.025038
xbar_plane,synth_cells,26065
xbar_plane,timed_endpoints,27548
xbar_plane,wire_length_um,686131
