set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# cells by kind and threshold voltage, taps and fill counted apart
set cells 0
set area 0.0
set macro_area 0.0
set physical_area 0.0
set flavors [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set physical_area [expr {$physical_area + $size}]
  } else {
    incr cells
    set area [expr {$area + $size}]
    regexp {_([A-Z]+)$} [$master getName] -> flavor
    dict incr flavors $flavor
  }
}

set summary [open $reports/$::env(STAGE)_summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel [format "cells %d, cell area %.1f um2, utilization %.1f%% (cells, taps and macros over the core)" \
    $cells $area [expr {100 * ($area + $macro_area + $physical_area) / $core_area}]]
  dict for {flavor count} $flavors {
    puts $channel [format "  %s %d cells, %.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
  }
  foreach corner $corners {
    puts $channel [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
close $summary
