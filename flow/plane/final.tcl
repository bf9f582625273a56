source flow/plane/settings.tcl

read_views
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set reports $build/reports
set final $build/final
file mkdir $reports $final

# the layout is written ahead of the extraction, which drops the router's patches
write_def $final/$design.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $final/$design.v

# checks of the routed layout
check_placement -verbose
check_antennas -report_file $reports/7_final_antenna.rpt
set block [ord::get_db_block]
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/7_final_grid_$net.txt
}

# timing on extracted wires, setup at SS and hold at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$design.spef
read_spef $final/$design.spef
foreach corner {slow fast} {
  puts [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {fanout cap slew} \
  -digits 1 > $reports/7_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -digits 1 > $reports/7_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_final_electrical.rpt
report_clock_skew > $reports/7_final_skew.rpt
report_design_area
report_cell_usage > $reports/7_final_cells.rpt
