# functional mode, in ps and fF

source /opt/signoff/sdc.tcl

# core clock
set core_period 943
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register clock, asynchronous to the core clock
set reg_period 8000
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# scan enable is low in functional operation
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the group tables have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# port budgets, counted from the mean clock arrival
set core_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# ingress
set ingress [get_ports {in_data* in_hdr* in_crc* in_valid* in_sop* in_eop*}]
set_input_delay {*}$core_outside -max 420 $ingress
set_input_delay {*}$core_outside -min 0 $ingress

set ingress_credit [get_ports {in_credit*}]
set_output_delay {*}$core_outside -max 470 $ingress_credit
set_output_delay {*}$core_outside -min 0 $ingress_credit

# egress
set egress [get_ports {out_data* out_hdr* out_crc* out_valid* out_sop* out_eop*}]
set_output_delay {*}$core_outside -max 420 $egress
set_output_delay {*}$core_outside -min 0 $egress

set egress_credit [get_ports {out_credit*}]
set_input_delay {*}$core_outside -max 470 $egress_credit
set_input_delay {*}$core_outside -min 0 $egress_credit

# register port, with its reset
set reg_budget 4000
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* reg_rst_n}]
set_input_delay {*}$reg_outside -max $reg_budget $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs

set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -max $reg_budget $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# core reset
set_input_delay {*}$core_outside 0 [get_ports rst_n]

# scan chains
# They carry no traffic in this mode, so they keep only a fifth of the period
# outside the plane, where the shift mode keeps 40% of its own.
set scan_share 0.2
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -max [expr {$scan_share * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -max [expr {$scan_share * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$reg_outside -max [expr {$scan_share * $reg_period}] [get_ports {scan_in[4]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$reg_outside -max [expr {$scan_share * $reg_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[4]}]

# register handshake into the core
# The request crosses on its own synchronizer. The held write flag, address
# and data load on the reg_clk edge that raises the request and hold until the
# acknowledge. The core copies them only after the request has passed its
# two-stage synchronizer, so one core period bounds them as qualified data.
set request_paths [get_pins {u_reg_port.u_request_sync.stage1*/D u_reg_port.access_we*/D u_reg_port.access_addr*/D u_reg_port.access_wdata*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to $request_paths
set_false_path -hold -from [get_clocks reg_clk] -to $request_paths

# register handshake back to the register side
# The acknowledge crosses on its own synchronizer. The read data hold loads
# on the clk edge that raises the acknowledge and holds until the next access.
# The register side takes it only after the acknowledge has passed its
# two-stage synchronizer, so the same bound covers it as qualified data.
set answer_paths [get_pins {u_reg_port.u_ack_sync.stage1*/D u_reg_port.reg_rdata*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $answer_paths
set_false_path -hold -from [get_clocks clk] -to $answer_paths

# reset synchronizers
# Both resets are asynchronous at the pins. Each path from a reset pin to the
# first stage of a synchronizer, in either domain, is bounded to one core
# period past the pin, on top of the register port budget for reg_rst_n.
set reset_paths [get_pins {u_core_reset.stage1*/D u_reg_port.u_reg_reset_sync.stage1*/D u_reg_port.u_core_reg_reset_sync.stage1*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to $reset_paths
set_max_delay [expr {$reg_budget + $core_period}] -ignore_clock_latency -from [get_ports reg_rst_n] -to $reset_paths
set_false_path -hold -from [get_ports {rst_n reg_rst_n}] -to $reset_paths
