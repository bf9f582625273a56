add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, M5 straps over the whole core, M6 straps as the supply pins.
# the M6 straps stay north of the reserved band, as the grid keeps off its routing obstruction.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $logic_strap_pitch -offset 0.3

# wide M5 straps carry the logic band's current north to the first M6 straps past the band.
# They fall between the narrow straps and are cut back to the logic band after the grid is
# built, so that the channels keep their M5 tracks.
add_pdn_stripe -grid core -layer M5 -width $logic_strap_width \
  -spacing [expr {$logic_strap_pitch / 2 - $logic_strap_width}] -pitch $logic_strap_pitch -offset 1.07
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}

# two columns of cuts on each rail keep the stacks under the wide straps off most M3 tracks
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}

# memories: M5 straps at about 1 um join their M4 supply pins to the M6 straps. They also
# take the rails in the halo, where the core straps are cut, so that the cells beside a memory
# are fed within half a strap pitch.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_master -halo $macro_halo
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing [expr {$memory_strap_pitch / 2 - 0.12}] \
  -pitch $memory_strap_pitch -offset 0.3
add_pdn_connect -grid memories -layers {M2 M5} -max_columns 2
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# wide straps end at the halo of the south row of memories, with their vias above the rails
proc finish_grid {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set width [expr {round($::logic_strap_width * $dbu)}]
  set top {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::memory_master} {
      lappend top [expr {[[$inst getBBox] yMin] - round($::macro_halo * $dbu)}]
    }
  }
  set top [tcl::mathfunc::min {*}$top]
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      set spans {}
      set vias {}
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getBottomLayer] getName] ne "M1"} {
            lappend vias $box
          }
          continue
        }
        if {[[$box getTechLayer] getName] ne "M5" || [$box getDX] != $width || [$box yMax] <= $top} {
          continue
        }
        lappend spans [list [$box xMin] [$box xMax]]
        if {[$box yMin] < $top} {
          odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $top STRIPE
        }
        odb::dbSBox_destroy $box
      }
      foreach via $vias {
        set x [expr {([$via xMin] + [$via xMax]) / 2}]
        set y [expr {([$via yMin] + [$via yMax]) / 2}]
        if {$y <= $top} {
          continue
        }
        foreach span $spans {
          if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            odb::dbSBox_destroy $via
            break
          }
        }
      }
    }
  }
}
