current_design handoff_block
create_clock -name clk -period 1000.000000 [get_ports {clk}]
set_clock_uncertainty -setup 30.000000 clk
set_clock_uncertainty -hold 8.000000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {capture_0/CLK}] [get_ports {in_data[0]}]
set_input_delay 400.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {capture_0/CLK}] [get_ports {in_data[0]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {capture_0/CLK}] [get_ports {in_data[1]}]
set_input_delay 400.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {capture_0/CLK}] [get_ports {in_data[1]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {capture_0/CLK}] [get_ports {rst_n}]
set_input_delay {*}[at_mean_arrival clk] -max 400.000000 -reference_pin [get_pins {capture_0/CLK}] [get_ports {rst_n}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {capture_0/CLK}] [get_ports {out_data[0]}]
set_output_delay 400.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {capture_0/CLK}] [get_ports {out_data[0]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {capture_0/CLK}] [get_ports {out_data[1]}]
set_output_delay 400.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {capture_0/CLK}] [get_ports {out_data[1]}]
set_false_path -hold\
    -from [get_ports {rst_n}]
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.100000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {in_data[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {in_data[1]}]
set_load -pin_load 10.000000 [get_ports {out_data[0]}]
set_load -pin_load 10.000000 [get_ports {out_data[1]}]
