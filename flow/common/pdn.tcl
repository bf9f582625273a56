source flow/common/open.tcl

source $::env(PDN_TCL)
pdngen

# a level may change its grid once it is built
if {[info procs finish_grid] ne ""} {
  finish_grid
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(STAGE_OUT)
