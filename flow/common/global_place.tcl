source flow/common/open.tcl

global_placement -timing_driven -density $place_density
global_connect

write_db $::env(STAGE_OUT)
