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
xbar_part,cell_area_um2,2772.69
xbar_part,core_area_um2,12385.1
xbar_part,die_area_um2,12420.8
xbar_part,excepted_endpoints,0
xbar_part,exceptions,2
xbar_part,hold_slack_ns,0.012576
xbar_part,period_ns,0.869
xbar_part,power_mw,33.4647
xbar_part,setup_slack_ns,0.045884
xbar_part,synth_cells,10328
xbar_part,timed_endpoints,20176
xbar_part,wire_length_um,187682
xbar_plane,bench_egress_gbps,589.18
xbar_plane,bench_ingress_gbps,275.26
xbar_plane,bench_latency_cycles,8
xbar_plane,bench_single_flow_rate,1
xbar_plane,bench_unicast_ingress_gbps,589.18
xbar_plane,bench_unicast_window_end_ns,402.8
xbar_plane,bench_unicast_window_start_ns,142.1
xbar_plane,bench_window_end_ns,1980.9
xbar_plane,bench_window_start_ns,938.1
xbar_plane,cell_area_um2,5207.13
xbar_plane,core_area_um2,26136.9
xbar_plane,die_area_um2,81411.5
xbar_plane,excepted_endpoints,344
xbar_plane,exceptions,16
xbar_plane,hold_slack_ns,0.007378
xbar_plane,max_delays_ns,29.738
xbar_plane,period_ns,0.869
xbar_plane,power_mw,169.615
xbar_plane,setup_slack_ns,0.025741
xbar_plane,synth_cells,26222
xbar_plane,timed_endpoints,27548
xbar_plane,wire_length_um,696962
