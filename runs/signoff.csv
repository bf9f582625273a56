name,figure,value
xbar_part,bench_egress_gbps,589.18
xbar_part,bench_ingress_gbps,275.26
xbar_part,bench_latency_cycles,8
xbar_part,bench_single_flow_rate,1
xbar_part,bench_unicast_ingress_gbps,589.18
xbar_part,bench_unicast_window_end_ns,402.8
xbar_part,bench_unicast_window_start_ns,142.1
xbar_part,bench_window_end_ns,1980.9
xbar_part,bench_window_start_ns,938.1
xbar_part,cell_area_um2,2775.99
xbar_part,core_area_um2,12385.1
xbar_part,die_area_um2,12420.8
xbar_part,excepted_endpoints,0
xbar_part,exceptions,2
xbar_part,hold_slack_ns,0.013334
xbar_part,period_ns,0.869
xbar_part,power_mw,33.7134
xbar_part,setup_slack_ns,0.020362
xbar_part,synth_cells,10782
xbar_part,timed_endpoints,20176
xbar_part,wire_length_um,184040
xbar_plane,bench_egress_gbps,589.18
xbar_plane,bench_ingress_gbps,275.26
xbar_plane,bench_latency_cycles,8
xbar_plane,bench_single_flow_rate,1
xbar_plane,bench_unicast_ingress_gbps,589.18
xbar_plane,bench_unicast_window_end_ns,402.8
xbar_plane,bench_unicast_window_start_ns,142.1
xbar_plane,bench_window_end_ns,1980.9
xbar_plane,bench_window_start_ns,938.1
xbar_plane,cell_area_um2,5707.46
xbar_plane,core_area_um2,26136.9
xbar_plane,die_area_um2,81411.5
xbar_plane,excepted_endpoints,344
xbar_plane,exceptions,16
xbar_plane,hold_slack_ns,0.006428
xbar_plane,max_delays_ns,29.738
xbar_plane,period_ns,0.869
xbar_plane,power_mw,171.52
xbar_plane,setup_slack_ns,0.026917
xbar_plane,synth_cells,26443
xbar_plane,timed_endpoints,27548
xbar_plane,wire_length_um,718096
