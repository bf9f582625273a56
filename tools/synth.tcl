proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out

set_thread_count [setting THREADS 4]

# libraries
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]

# registers stay as written so that the rtl check and eqcheck can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
set options {}
foreach box [setting SYNTH_BLACKBOXES] {
  lappend options -blackbox $box
}
foreach parameter [setting SYNTH_PARAMS] {
  lappend options -parameter $parameter
}
read_rtl -top $top {*}$options {*}[setting SYNTH_FILES]
link_design $top

# constraints
set options {}
foreach folder [setting SYNTH_SDC_DIRS] {
  lappend options -read_dir $folder
}
read_sdc {*}$options [setting SYNTH_SDC]

# instances that stay as written, such as clock gates whose enable looks constant
foreach pattern [setting SYNTH_KEEP_INSTANCES] {
  set_dont_touch [get_cells -hierarchical $pattern]
}

synthesize -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv

report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
report_results
