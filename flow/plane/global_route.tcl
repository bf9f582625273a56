source flow/plane/settings.tcl

read_views
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports
file mkdir $reports

# Over the partitions only their open M6 band and M7 are free, which their
# abstract gives by its obstructions. The guides of both routes are kept for
# the congestion cuts across the strip.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
create_ndr -name clock_spacing -spacing $clock_spacing
assign_ndr -ndr clock_spacing -all_clocks
global_route -congestion_iterations 50 -congestion_report_file $reports/6_1_global_first.rpt \
  -guide_file $reports/6_1_global_first.guide -verbose

# repair on the global routes, at both corners
estimate_parasitics -global_routing

# the copies' pins held to the top's share of each budget, once the clock has its wires
set part_budget_hold_margin 0
source flow/plane/part_budgets.tcl

repair_design
repair_setup_crosstalk -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# routes again for the repaired cells
global_route -congestion_iterations 50 -congestion_report_file $reports/6_1_global.rpt \
  -guide_file $reports/6_1_global.guide -verbose
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "global route, %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {fanout cap slew} \
  -digits 1 > $reports/6_1_global_setup.rpt
report_design_area

write_db $build/6_1_global.odb
write_def $build/6_1_global.def
