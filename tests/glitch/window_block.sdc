# in ps and fF; both clocks at one period, so that only their names keep them apart
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 1000 [get_ports reg_clk]
set_clock_groups -asynchronous -group clk -group reg_clk
set_input_delay -clock clk 200 [get_ports {scan_en d_in rst_n}]
set_output_delay -clock clk 200 [get_ports {q_in q_decay q_nowin q_far q_rst}]
set_output_delay -clock reg_clk 200 [get_ports q_async]
