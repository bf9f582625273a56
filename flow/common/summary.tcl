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
  } elseif {[$master getType] eq "CORE_SPACER"} {
    continue
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set physical_area [expr {$physical_area + $size}]
  } else {
    incr cells
    set area [expr {$area + $size}]
    regexp {_([A-Z]+)$} [$master getName] -> flavor
    dict incr flavors $flavor
  }
}

# clock arrivals behind a built tree, registers against macro clock pins
set arrivals [dict create]
if {[info exists ::clock_tree_built] && $::clock_tree_built && [info commands ::clock_arrival::sinks] ne ""} {
  set macro_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -quiet [$inst getName]/*] {
        if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
          lappend macro_pins $pin
        }
      }
    }
  }
  dict for {corner pins} [::clock_arrival::sinks [lindex [all_clocks] 0]] {
    set times [dict values $pins]
    set macro_times {}
    foreach pin $macro_pins {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {[regexp {\^\) r (\S+):(\S+)} $text -> early late]} {
        lappend macro_times [expr {($early + $late) / 2}]
      }
    }
    set figures [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    if {[llength $macro_times]} {
      lappend figures [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]
    }
    dict set arrivals $corner $figures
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
    if {[dict exists $arrivals $corner]} {
      set figures [dict get $arrivals $corner]
      set line [format "%s: register clock arrival mean %.1f ps, from %.1f to %.1f ps" $corner {*}[lrange $figures 0 2]]
      if {[llength $figures] > 3} {
        append line [format ", macro clock pins from %.1f to %.1f ps" {*}[lrange $figures 3 4]]
      }
      puts $channel $line
    }
    puts $channel [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
close $summary
