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
# abstract gives by its obstructions.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 50 -congestion_report_file $reports/6_route_congestion.rpt

# repair on the global routes, at both corners
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# routes again for the repaired cells, then fill ahead of detailed routing
global_route -congestion_iterations 50 -congestion_report_file $reports/6_route_congestion.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "global route, %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
filler_placement $fill_cells
check_placement -verbose
global_connect

detailed_route -output_drc $reports/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $reports/6_route_antenna.rpt

write_db $build/6_route.odb
write_def $build/6_route.def
