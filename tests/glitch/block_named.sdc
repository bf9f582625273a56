# in ps and fF
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 200 [get_ports {d_in en scan_en scan_in rst_async_n}]
set_output_delay -clock clk 200 [get_ports {q_out scan_out}]

# the reset arrives at any time and only its synchronizer takes it
set_false_path -hold -from [get_ports rst_async_n] -to [get_pins {sync_stage1/D}]

# a scan input named as the first stage, which is not one
set_false_path -hold -from [get_ports scan_in] -to [get_pins {sync_stage1/SI}]
