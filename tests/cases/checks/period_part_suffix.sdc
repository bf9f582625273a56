# functional mode, in ps and fF

source /opt/signoff/sdc.tcl

# core clock
set period 869ps
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable is low in functional operation
set_case_analysis 0 [get_ports scan_en]

# drivers and loads of the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the slot memories have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# port budgets, counted from the mean clock arrival
set outside [at_mean_arrival clk]

# scan ports at 40% of the period, which leaves the top's scan wiring far more than it needs
set_input_delay {*}$outside [expr {0.4 * $period}] [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside [expr {0.4 * $period}] [get_ports {scan_out*}]

# inbound, slot return, outbound, egress credit, limits and reset, as budgeted from flat timing
# of both levels. The signed-off set is the only one, so a missing file stops the reader.
set budgets constraints/xbar_part_budgets.sdc
if {![file exists $budgets]} {
  error "port budgets $budgets are missing"
}
source $budgets
