# functional mode of the hand-off cases, in ps and fF

source /opt/signoff/sdc.tcl

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 [get_ports {in_data* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {in_data* rst_n}]
set_output_delay {*}$outside -max 400 [get_ports out_data*]
set_output_delay {*}$outside -min 0 [get_ports out_data*]

set_false_path -hold -from [get_ports rst_n]
