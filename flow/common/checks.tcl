source flow/common/open.tcl
set reports $build/reports
file mkdir $reports
set faults {}

set name [file rootname [file tail $sdc]]

# constraints that match nothing: the file is read again with the queries counted.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [checked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_constraints $sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename checked_$query $query
}
foreach entry $unmatched {
  lappend faults "constraint matches nothing: $entry"
}

# every endpoint and port timed
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops \
  > $reports/checks_$name.txt
set channel [open $reports/checks_$name.txt]
set findings [lsearch -all -inline -not -regexp [split [string trim [read $channel]] \n] {^\[(INFO|WARNING)|^$}]
close $channel
if {[llength $findings]} {
  lappend faults "$sdc: [lindex $findings 0]"
}

# the layout is checked once, in the session of the functional constraints.
if {$::env(CHECKS) eq "layout"} {
  # macros inside the core, on the grid, apart from each other
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro [$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "macro [$inst getName] is off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "macros [$first getName] and [$second getName] overlap"
      }
    }
  }

  # legal placement: the cells are legalized here, in this session only, so that check_placement
  # judges the macros, taps and rows.
  detailed_placement
  if {[catch {check_placement -verbose -report_file_name $reports/checks_placement.txt} message]} {
    lappend faults "check_placement: $message"
  }

  # taps: every cell within tap_reach of a tap along both of its wells, which it shares with the
  # rows above and below. Only taps in the cell's own stretch of row count, as macros cut the wells.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set pieces [dict create]
  set taps [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend pieces [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax]]
  }
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set entry [list [expr {[$box yMin] / $row_height}] [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[$master getType] eq "CORE_WELLTAP"} {
      dict lappend taps [lindex $entry 0] [lindex $entry 1]
    } else {
      lappend cells $entry
    }
  }
  set reach [expr {round($tap_reach * $dbu)}]
  set far 0
  foreach entry $cells {
    lassign $entry row x
    set span {}
    foreach piece [dict get $pieces $row] {
      if {[lindex $piece 0] <= $x && $x <= [lindex $piece 1]} {
        set span $piece
      }
    }
    set nearest {}
    foreach neighbour [list [expr {$row - 1}] $row [expr {$row + 1}]] {
      set best 1e12
      if {[dict exists $taps $neighbour]} {
        foreach tap [dict get $taps $neighbour] {
          if {$tap >= [lindex $span 0] && $tap <= [lindex $span 1] && abs($tap - $x) < $best} {
            set best [expr {abs($tap - $x)}]
          }
        }
      }
      lappend nearest $best
    }
    lassign $nearest below own above
    if {min($below, $own) > $reach || min($own, $above) > $reach} {
      incr far
    }
  }
  if {$far} {
    lappend faults "$far cells lie farther than $tap_reach um from a tap"
  }

  # every supply pin on its net, every grid shape joined
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
        lappend faults "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      if {[catch {check_power_grid -net [$net getName] -error_file $reports/checks_grid_[$net getName].txt} message]} {
        lappend faults "check_power_grid [$net getName]: $message"
      }
    }
  }
}

set channel [open $reports/checks_${name}_faults.txt w]
foreach fault $faults {
  puts $channel $fault
}
close $channel
if {[llength $faults]} {
  puts "checks failed: [llength $faults] faults, first: [lindex $faults 0]"
  exit 1
}
puts "checks passed"
