source flow/common/open.tcl

set block [ord::get_db_block]
set enable [[$block findBTerm $scan_enable] getNet]

# scan flops in place of plain ones
set twins [dict create {*}$scan_pairs]
set flops {}
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} {
    continue
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $twins $plain]] ${name}__scan]
  $scan setOrient [$inst getOrient]
  $scan setLocation {*}[$inst getLocation]
  $scan setPlacementStatus [$inst getPlacementStatus]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$term getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  [$scan findITerm SE] connect $enable
  lappend flops $scan
}
puts "scan flops: [llength $flops]"

# clock gates pass the clock while the scan enable is high
foreach inst [$block getInsts] {
  if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    set term [$inst findITerm $clock_gate_test_pin]
    if {[$term getNet] ne $enable} {
      error "clock gate [$inst getName] has its test enable on [[$term getNet] getName], not $scan_enable"
    }
  }
}

# a first placement, for the order of the chains
global_placement -density $place_density -skip_io

proc output_net {flop} {
  set term [$flop findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]__scan_out]
    $term connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# walks a set of flops in rows of scan_row_height, upwards or downwards, turning at every row
proc walk {entries upwards} {
  set rows [dict create]
  foreach entry $entries {
    dict lappend rows [expr {[lindex $entry 2] / $::step}] $entry
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$upwards} {
    set keys [lreverse $keys]
  }
  set order {}
  set turn 0
  foreach row $keys {
    set members [lsort -integer -index 1 [dict get $rows $row]]
    if {$turn} {
      set members [lreverse $members]
    }
    lappend order {*}[lmap entry $members {lindex $entry 0}]
    set turn [expr {!$turn}]
  }
  return $order
}

# chains by location: the flops are cut into as many vertical strips as there are chains. Each
# chain runs up the west half of its strip and down the east half, so that both of its ends lie
# near the south edge, where the scan pins are.
set dbu [$block getDefUnits]
set placed {}
foreach flop $flops {
  lappend placed [list $flop {*}[center $flop]]
}
set placed [lsort -integer -index 1 $placed]
set chain_count [llength $scan_inputs]
set per_chain [expr {int(ceil([llength $placed] / double($chain_count)))}]
set step [expr {round($scan_row_height * $dbu)}]

file mkdir $build/reports
set report [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lrange $placed [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat [walk [lrange $strip 0 [expr {$half - 1}]] 1] [walk [lrange $strip $half end] 0]]

  # the last flop drives the scan output, so it must be neither the first stage of a
  # synchronizer nor a flop that drives a port already. Such a flop moves back one place.
  set moves 0
  while {$moves < [llength $order] && ([string match $scan_chain_no_end [[lindex $order end] getName]]
      || [llength [[output_net [lindex $order end]] getBTerms]])} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    incr moves
  }

  set source [[$block findBTerm [lindex $scan_inputs $chain]] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $source
    set source [output_net $flop]
  }

  # the scan output leaves its tie cell for the last flop
  set port [$block findBTerm [lindex $scan_outputs $chain]]
  set old [$port getNet]
  foreach term [$old getITerms] {
    set driver [$term getInst]
    $term disconnect
    set used 0
    foreach other [$driver getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $driver
    }
  }
  $port disconnect
  $port connect $source
  odb::dbNet_destroy $old

  puts $report "chain $chain [lindex $scan_inputs $chain] -> [lindex $scan_outputs $chain] [llength $order] flops"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
}
close $report

global_connect
write_db $::env(STAGE_OUT)
