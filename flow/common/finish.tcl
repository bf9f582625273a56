# fill every gap in the rows, and the supplies of the new cells
filler_placement $fill_cells
global_connect
check_placement
if {[set antenna_faults [check_antennas -report_file $reports/$::env(STAGE)_antenna.rpt]]} {
  error "$antenna_faults antenna faults after detailed route"
}

# layout and netlist, before extraction drops the router's patches
set stage [file rootname $::env(STAGE_OUT)]
write_db $::env(STAGE_OUT)
write_def $stage.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $stage.v

# timing on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage.spef
foreach corner $corners {
  read_spef -corner $corner $stage.spef
}
source flow/common/summary.tcl
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $reports/$::env(STAGE)_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/$::env(STAGE)_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$::env(STAGE)_electrical.rpt
