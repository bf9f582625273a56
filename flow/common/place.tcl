source flow/common/open.tcl
set reports $build/reports
file mkdir $reports

# spare cells, fixed ahead of repair and the clock tree
source [file join [file dirname $::env(FLOW_SETTINGS)] spares.tcl]
source flow/common/spares.tcl

# port buffers, then slew, load and fan-out
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# setup, then hold at both corners with some margin
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# timing at placement: setup at the slow corner, hold at both
estimate_parasitics -placement
source flow/common/summary.tcl
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $reports/5_place_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/5_place_hold.rpt
report_failing_paths > $reports/5_place_failing.rpt

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
