source flow/common/open.tcl
set reports $build/reports
file mkdir $reports

# global route on the level's own layers. The reserved band is a routing obstruction of the
# floorplan, so no wire enters it.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
create_ndr -name clock_spacing -spacing $clock_spacing
assign_ndr -ndr clock_spacing -all_clocks
global_route -congestion_report_file $reports/$::env(STAGE)_congestion.rpt -verbose

# repair on global-route parasitics, then the touched nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
source flow/common/summary.tcl
file rename -force $reports/$::env(STAGE)_summary.txt $reports/$::env(STAGE)_global_summary.txt

# antennas on the global routes; a kit without rules has nothing to repair
set antenna_faults [check_antennas -report_file $reports/$::env(STAGE)_antenna_global.rpt]
if {$antenna_faults} {
  if {$antenna_diode eq ""} {
    error "$antenna_faults antenna faults at global route and no diode to repair them"
  }
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  check_placement
}

detailed_route -output_drc $reports/$::env(STAGE)_drc.rpt -verbose 1

source flow/common/finish.tcl
