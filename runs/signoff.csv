name,figure,value
xbar_part,bench_egress_gbps,542.95
xbar_part,bench_ingress_gbps,253.66
xbar_part,bench_latency_cycles,8
xbar_part,bench_single_flow_rate,1
xbar_part,bench_window_end_ns,2114.7
xbar_part,bench_window_start_ns,983.1
xbar_part,cell_area_um2,2714.3
xbar_part,core_area_um2,12395.4
xbar_part,die_area_um2,12430.9
xbar_part,excepted_endpoints,0
xbar_part,exceptions,2
xbar_part,hold_slack_ns,0.010344
xbar_part,period_ns,0.943
xbar_part,power_mw,30.9876
xbar_part,setup_slack_ns,0.023327
xbar_part,synth_cells,10321
xbar_part,timed_endpoints,20176
xbar_part,wire_length_um,174392
