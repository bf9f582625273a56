source flow/plane/settings.tcl
set views $build/views
file mkdir $views

# one corner a session: with several loaded, the fast view takes the slow delays
set corner $::env(VIEW_CORNER)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners $corner
foreach lib $::env(VIEW_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(STAGE_IN)
read_spef $::env(SPEF)

# The views are timed as the flow times the top, behind the tree and with
# the scan enable free, so that one view serves both modes.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports $scan_enable]
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# abstract, once
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set lef $views/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The DEF has the supply pins on M9 only. Their ports are the M8 and M9
  # straps of the mesh instead, so that the chip can join either layer.
  set supply_layers {M8 M9}
  set ports {}
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer in $supply_layers} {
          dict lappend ports "$net $layer" [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
        }
      }
    }
    foreach layer $supply_layers {
      if {![dict exists $ports "$net $layer"]} {
        error "$net has no straps on $layer"
      }
    }
  }

  # Everything up to M7 is closed over the die, cuts up to V7 included. M8
  # and M9 hold only the mesh, which the pins give, so they get no obstruction.
  set closed {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7}
  set open {V8 M9 V9 Pad}
  set outline [join [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $value}]]

  set channel [open $lef]
  set lines [split [read $channel] \n]
  close $channel
  set result {}
  set section ""
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> net]} {
      set section $net
      lappend result $line
      continue
    }
    if {$section in {VDD VSS}} {
      if {[regexp {^\s*PORT\s*$} $line]} {
        set section port
        lappend result $line
        foreach layer $supply_layers {
          lappend result "      LAYER $layer ;"
          foreach box [dict get $ports "$net $layer"] {
            lappend result "        RECT  [join $box] ;"
          }
        }
        continue
      }
      lappend result $line
      continue
    }
    if {$section eq "port"} {
      if {[regexp {^\s*END\s*$} $line]} {
        set section ""
        lappend result $line
      }
      continue
    }

    if {[regexp {^\s*OBS\s*$} $line]} {
      set section OBS
      lappend result $line
      foreach layer $closed {
        lappend result "    LAYER $layer ;" "     RECT  $outline ;"
      }
      continue
    }
    if {$section eq "OBS"} {
      if {[regexp {^\s*END\s*$} $line]} {
        set section ""
        lappend result $line
        continue
      }
      regexp {^\s*LAYER\s+(\S+)} $line -> layer
      if {$layer ni [concat $closed $supply_layers $open]} {
        lappend result $line
      }
      continue
    }
    lappend result $line
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $result \n]
  close $channel
}
