source flow/plane/settings.tcl

read_views
read_db $build/6_1_global.odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports
file mkdir $reports

# fill ahead of detailed routing, on the guides of the global route stage
filler_placement $fill_cells
check_placement -verbose
global_connect

detailed_route -output_drc $reports/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $reports/6_route_antenna.rpt

write_db $build/6_route.odb
write_def $build/6_route.def
