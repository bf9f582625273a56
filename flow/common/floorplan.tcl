source flow/common/open.tcl

# taps and end caps; row pieces too short for a tap are dropped
proc insert_taps {} {
  tapcell -distance $::tap_distance -tapcell_master $::tap_master -endcap_master $::tap_master \
    -halo_width_x $::macro_halo -halo_width_y $::macro_halo
}

# outline, macros, pins and reserved tracks of the level
source $::env(FLOORPLAN_TCL)

insert_taps

# one tie cell for each load
repair_tie_fanout -separation 0.5

report_design_area
write_db $::env(STAGE_OUT)
