source flow/common/open.tcl

source $::env(PDN_TCL)
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(STAGE_OUT)
