source flow/plane/settings.tcl

read_views
read_db $build/3_1_scan.odb
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement
global_placement -timing_driven -density $place_density

# spare cells, fixed ahead of repair and the clock tree
source flow/plane/spares.tcl
source flow/common/spares.tcl

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# setup repair ahead of the tree, again once the cells are legal
repair_timing -setup -skip_pin_swap
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# reports at the slow corner for setup and the fast one for hold
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {fanout cap slew} \
  -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 1 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
report_design_area
report_cell_usage > $reports/4_place_cells.rpt

write_db $build/4_place.odb
write_def $build/4_place.def
