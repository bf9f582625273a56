set block [ord::get_db_block]
set dbu [$block getDefUnits]

# median position of the placed standard cells whose names start with one of the prefixes
proc spare_target {prefixes} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
  }
  if {![llength $xs]} {
    error "no placed cell starts with [join $prefixes {, }]"
  }
  set middle [expr {[llength $xs] / 2}]
  list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle] [llength $xs]
}

# the row under a point, or the nearest one
proc spare_row {x y} {
  set best ""
  set distance ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    set dy [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y > [$box yMax] ? $y - [$box yMax] : 0)}]
    if {$distance eq "" || $dx + $dy < $distance} {
      set best $row
      set distance [expr {$dx + $dy}]
    }
  }
  return $best
}

set db [ord::get_db]
set width 0
foreach {cell master pins} $spare_cells {
  if {[$db findMaster $master] eq "NULL"} {
    error "spare cell $cell: no master $master"
  }
  incr width [[$db findMaster $master] getWidth]
}

# clusters in a row at the median of their logic, inputs on their own tie cells
set spares {}
set report_lines {}
foreach {cluster prefixes} $spare_clusters {
  lassign [spare_target $prefixes] x y count
  set row [spare_row $x $y]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set start [expr {max([$box xMin], min($x - $width / 2, [$box xMax] - $width))}]
  set start [expr {[$box xMin] + ($start - [$box xMin]) / $site * $site}]

  set nets [dict create]
  foreach level {lo hi} {
    dict set nets $level [odb::dbNet_create $block spare_${cluster}_$level]
  }
  foreach {cell master pins} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_$cell]
    $inst setOrient [$row getOrient]
    $inst setLocation $start [$box yMin]
    $inst setPlacementStatus PLACED
    foreach {pin level} $pins {
      [$inst findITerm $pin] connect [dict get $nets $level]
    }
    incr start [[$inst getMaster] getWidth]
    lappend spares $inst
  }
  lappend report_lines [format "%-10s %6.2f %6.2f  beside %4d cells of %s" $cluster \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $count [join $prefixes " "]]
}
global_connect

# legal with the rest of the design, then fixed
detailed_placement
foreach inst $spares {
  $inst setPlacementStatus FIRM
}

# Repair must neither size nor buffer a spare gate, tie or tie net. Flops stay unmarked, because
# the tree builder stops on a dont-touch register.
foreach inst $spares {
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach {cluster prefixes} $spare_clusters {
  foreach level {lo hi} {
    [$block findNet spare_${cluster}_$level] setDoNotTouch 1
  }
}

set area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
file mkdir $build/reports
set report [open $build/reports/spares.txt w]
puts $report [format "%d clusters, %d cells, %.2f um2" [expr {[llength $spare_clusters] / 2}] [llength $spares] $area]
puts $report [join $report_lines \n]
close $report
puts [format "spares: %d clusters, %d cells, %.2f um2" [expr {[llength $spare_clusters] / 2}] [llength $spares] $area]
