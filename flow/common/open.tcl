source $::env(FLOW_SETTINGS)

# physical views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# setup at the slow corner, hold at both
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# a saved stage, or the netlist
if {[info exists ::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
  set_routing_layers -signal $signal_layers -clock $clock_layers
} else {
  read_verilog $::env(NETLIST)
  link_design $design
}

proc read_constraints {file} {
  read_sdc $file

  # the flow leaves the scan enable free, so that shift paths get hold repair too.
  # the mode constraints hold it for sign-off.
  if {[info exists ::scan_enable] && [llength [get_ports -quiet $::scan_enable]]} {
    unset_case_analysis [get_ports $::scan_enable]
  }
  if {[info commands ::constraints_read] ne ""} {
    ::constraints_read
  }
}

# behind a built tree the port budgets count from the registers' mean clock arrival
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
}

# views are timed from a copy without the port drivers
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
read_constraints $sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# hold repair, between the hook's own steps where it times hold apart from setup
proc repair_hold {args} {
  if {[info commands ::hold_repair_begin] ne ""} {
    ::hold_repair_begin
  }
  repair_timing -hold {*}$args
  if {[info commands ::hold_repair_end] ne ""} {
    ::hold_repair_end
  }
}

# repair settings that name the layout tool stand in its own hook
if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
  source $::env(LAYOUT_HOOK)
}
