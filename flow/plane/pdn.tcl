source flow/plane/settings.tcl

read_views
read_db $build/2_floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strip rails and straps, with the M7 straps and the M8 and M9 mesh over the whole die
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays break the spacing of V6 (45 nm wanted, 34 given)
# and V8, so both connects take a cut pitch, the partitions' too.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins join the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {xbar_part} -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# group tables: their M4 supply pins join the M5 straps of the strip
define_pdn_grid -name tables -voltage_domains CORE -macro -cells {fakeram7_256x32} -halo {1.08 1.08}
add_pdn_connect -grid tables -layers {M4 M5}

# The M5 and M6 straps stay in the strip, so the third of M6 that the
# partitions leave free stays free for signals. Blockages over the partition
# row keep pdngen out and are removed once the grid is built.
set block [ord::get_db_block]
set row_bottom [ord::microns_to_dbu 1e9]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xbar_part"} {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
  }
}
set die [$block getDieArea]
set blockages {}
foreach layer {M5 M6} {
  lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$die xMin] $row_bottom [$die xMax] [$die yMax]]
}

pdngen

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
write_def $build/3_pdn.def
