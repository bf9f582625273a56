source flow/plane/settings.tcl

read_views
read_db $build/6_route.odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports
file mkdir $reports

# timing on the extracted wires of the routed top
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/6_2_repair_start.spef
read_spef $reports/6_2_repair_start.spef

# the copies' pins against the budgets, within the routed margins that the repair keeps itself
set part_budget_setup_margin 0
set part_budget_hold_margin 7
source flow/plane/part_budgets.tcl
foreach corner {slow fast} {
  puts [format "routed, %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_2_repair_start_electrical.rpt

# Repair where the estimates of the earlier stages were wrong: slew on long nets that hold
# buffers split late, and setup below its routed margin. Fill comes out so that new and
# resized cells find room, and goes back in before the detailed route.
remove_fillers
global_route -start_incremental

# Hold buffers on the input paths were set on the estimated wires of the earlier
# stages. A buffer comes out where its path misses the routed setup margin and keeps
# more hold than the buffer gives at FF, one at a time so that a chain loses only what
# it can spare. The hold repair below puts back what the extracted wires need.
set hold_room [expr {$routed_hold_margin + $hold_buffer_fast_delay}]
set hold_buffers_removed 0
foreach name [lmap cell [get_cells hold*] {get_full_name $cell}] {
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  if {[get_property $output slack_max] >= $routed_setup_margin} {
    continue
  }
  if {[get_property $output slack_min] <= $hold_room} {
    continue
  }
  remove_buffers $name
  incr hold_buffers_removed
}
puts "hold buffers removed from paths under the setup margin: $hold_buffers_removed"
foreach corner {slow fast} {
  puts [format "without them, %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

repair_design
repair_timing -setup -skip_pin_swap -setup_margin $routed_setup_margin {*}$routed_repair_options
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/6_2_repair_global.rpt

detailed_route -output_drc $reports/6_2_repair_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement $fill_cells
check_placement -verbose
global_connect
if {[set antenna_faults [check_antennas -report_file $reports/6_2_repair_antenna.rpt]]} {
  error "$antenna_faults antenna faults after the repair's detailed route"
}

write_db $build/6_2_repair.odb
write_def $build/6_2_repair.def
