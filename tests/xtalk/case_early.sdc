# test block, in ps and fF

set period 400
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# the register clock shares clk's period and zero, as the timer takes every pair of clocks
create_clock -name reg_clk -period $period [get_ports reg_clk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {a b rst_n late_d mid_d reg_d quiet_d}]

# c beside out_q is slow in the late analysis and sharp in the early one
set_input_transition -max 80 [get_ports c]
set_input_transition -min 5 [get_ports c]
set_load 2 [get_ports y]

set_input_delay -clock clk -max 100 [get_ports {a b}]
set_input_delay -clock clk -min 90 [get_ports {a b}]
set_input_delay -clock clk -max 100 [get_ports rst_n]
set_input_delay -clock clk -min 90 [get_ports rst_n]
set_input_delay -clock reg_clk -max 100 [get_ports reg_d]
set_input_delay -clock reg_clk -min 90 [get_ports reg_d]

# mid_d switches across the falling edge of clk_root, late_d past the next rising edge
set_input_delay -clock clk -max [expr {0.65 * $period}] [get_ports mid_d]
set_input_delay -clock clk -min [expr {0.6 * $period}] [get_ports mid_d]
set_input_delay -clock clk -max [expr {1.15 * $period}] [get_ports late_d]
set_input_delay -clock clk -min [expr {0.95 * $period}] [get_ports late_d]
set_multicycle_path 2 -setup -from [get_ports late_d]
set_multicycle_path 1 -hold -from [get_ports late_d]

set_output_delay -clock clk -max 100 [get_ports y]
set_output_delay -clock clk -min 0 [get_ports y]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
