# test block, in ps and fF

set period 400
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {a b}]

# a strong unloaded input routed beside out_q, whose edge is much faster than out_q's own
set_driving_cell -lib_cell BUFx12f_ASAP7_75t_R -pin Y [get_ports c]
set_load 2 [get_ports y]

set_input_delay -clock clk -max 100 [get_ports {a b}]
set_input_delay -clock clk -min 80 [get_ports {a b}]
set_output_delay -clock clk -max 100 [get_ports y]
set_output_delay -clock clk -min 0 [get_ports y]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
