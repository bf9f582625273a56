source flow/common/open.tcl
set views $build/views
file mkdir $views

# a routed layout is timed on its extracted wires
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# timing view of the one corner loaded in this session
set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

if {$corner eq "slow"} {
  # abstract: every layer in use is closed over the die, but for the tracks that the level
  # reserves for its parent (routing obstructions of the block), which stay open.
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set lef $views/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # a reserved area that reaches the die's edge is open past it too, where the abstract overhangs
  set die [$block getDieArea]
  set open {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set edges {}
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] sign {-1 -1 1 1} {
      lappend edges [expr {$value == $edge ? $sign * 1e9 : $value / double($dbu)}]
    }
    dict lappend open [[$box getTechLayer] getName] $edges
  }

  set channel [open $lef]
  set lines [split [read $channel] \n]
  close $channel
  set result {}
  set section ""
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section OBS
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set section ""
    }
    if {$section eq "OBS" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      lappend result $line
      continue
    }
    if {$section ne "OBS" || ![dict exists $open $layer] || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x1 y1 x2 y2]} {
      lappend result $line
      continue
    }

    # a band across the whole width leaves the rectangles below and above it
    set pieces [list [list $x1 $y1 $x2 $y2]]
    foreach band [dict get $open $layer] {
      lassign $band bx1 by1 bx2 by2
      set cut {}
      foreach piece $pieces {
        lassign $piece px1 py1 px2 py2
        if {$by2 <= $py1 || $by1 >= $py2} {
          lappend cut $piece
          continue
        }
        if {$bx1 > $px1 || $bx2 < $px2} {
          error "reserved area on $layer at $band does not span the block"
        }
        if {$by1 > $py1} {
          lappend cut [list $px1 $py1 $px2 $by1]
        }
        if {$by2 < $py2} {
          lappend cut [list $px1 $by2 $px2 $py2]
        }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lappend result "${indent}RECT [join [lmap value $piece {format %.3f $value}]] ;"
    }
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $result \n]
  close $channel
}
