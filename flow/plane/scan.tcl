source flow/plane/settings.tcl

read_views
read_db $build/3_pdn.odb
read_timing

set block [ord::get_db_block]
set enable [[$block findBTerm $scan_enable] getNet]

# clock domain of every plain flop, before the swap
set domain [dict create]
foreach clock {clk reg_clk} {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    dict set domain [get_full_name $cell] $clock
  }
}

# scan flops in place of plain ones
set twins [dict create {*}$scan_pairs]
set flops {clk {} reg_clk {}}
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} {
    continue
  }
  # the database escapes the brackets that the timer's names leave bare
  set name [$inst getName]
  set bare [string map {\\ ""} $name]
  if {![dict exists $domain $bare]} {
    error "flop $name is clocked by neither clk nor reg_clk"
  }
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
  dict lappend flops [dict get $domain $bare] $scan
}
puts "scan flops: [llength [dict get $flops clk]] on clk, [llength [dict get $flops reg_clk]] on reg_clk"

# every clock gate opens while the scan enable is high
foreach inst [$block getInsts] {
  if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    if {[[$inst findITerm $clock_gate_test_pin] getNet] ne $enable} {
      error "clock gate [$inst getName] has its test enable off $scan_enable"
    }
  }
}

# a first placement, for the order of the chains
global_placement -density $place_density -skip_io

proc output_net {flop} {
  set term [$flop findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$flop getName]__scan_out]
    $term connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops are taken in columns from east to west, up one column and down the
# next, so that each chain ends towards the west, where u_part0 takes it.
proc column_order {members} {
  set step [expr {round($::scan_column_width * [$::block getDefUnits])}]
  set columns [dict create]
  foreach flop $members {
    lassign [center $flop] x y
    dict lappend columns [expr {$x / $step}] [list $flop $y]
  }
  set order {}
  set upwards 1
  foreach column [lsort -integer -decreasing [dict keys $columns]] {
    set sorted [lsort -integer -index 1 [dict get $columns $column]]
    if {!$upwards} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}[lmap entry $sorted {lindex $entry 0}]
    set upwards [expr {!$upwards}]
  }
  return $order
}

# The second stage of a synchronizer follows its first on the chain, so that
# a first stage never drives more than its own second stage or ends a chain.
proc first_stage_of {flop} {
  set name [$flop getName]
  if {![string match *stage2* $name]} {
    return NULL
  }
  $::block findInst [string map {stage2 stage1} $name]
}

proc pair_stages {order} {
  set second [dict create]
  foreach flop $order {
    set first [first_stage_of $flop]
    if {$first ne "NULL"} {
      dict set second [$first getName] $flop
    }
  }
  set paired {}
  foreach flop $order {
    set first [first_stage_of $flop]
    if {$first ne "NULL" && [lsearch -exact $order $first] >= 0} {
      continue
    }
    lappend paired $flop
    if {[dict exists $second [$flop getName]]} {
      lappend paired [dict get $second [$flop getName]]
    }
  }
  return $paired
}

proc stitch {order input} {
  set source [[$::block findBTerm $input] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $source
    set source [output_net $flop]
  }
  return $source
}

file mkdir $build/reports
set report [open $build/reports/scan_chains.txt w]

# chains 0 to 3: the clk flops in four strips from west to east, each chain
# handed on to the partition chains at u_part0
set placed [lsort -integer -index 1 [lmap flop [dict get $flops clk] {list $flop {*}[center $flop]}]]
set per_chain [expr {int(ceil([llength $placed] / double([llength $core_chains])))}]
set strips [dict create]
foreach chain $core_chains {
  dict set strips $chain [lmap entry [lrange $placed [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {lindex $entry 0}]
}

# a second stage joins the strip of its first
foreach chain $core_chains {
  foreach flop [dict get $strips $chain] {
    set first [first_stage_of $flop]
    if {$first eq "NULL"} {
      continue
    }
    foreach other $core_chains {
      if {$other != $chain && [lsearch -exact [dict get $strips $other] $first] >= 0} {
        dict set strips $chain [lsearch -all -inline -not -exact [dict get $strips $chain] $flop]
        dict lappend strips $other $flop
      }
    }
  }
}

set first_part [$block findInst u_part0]
foreach chain $core_chains {
  set order [pair_stages [column_order [dict get $strips $chain]]]
  set entry [$first_part findITerm "scan_in\[$chain\]"]
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {[$entry getNet] ne $port_net} {
    error "u_part0/scan_in\[$chain\] is not on scan_in\[$chain\]"
  }
  $entry disconnect
  $entry connect [stitch $order "scan_in\[$chain\]"]
  puts $report "chain $chain scan_in\[$chain\] -> u_part0/scan_in\[$chain\]: [llength $order] flops"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
}

# chain 4: the reg_clk flops, out at scan_out[4], which leaves its tie cell
set order [pair_stages [column_order [dict get $flops reg_clk]]]
while {[llength [[output_net [lindex $order end]] getBTerms]]} {
  set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
}
set last [stitch $order "scan_in\[$register_chain\]"]
set port [$block findBTerm "scan_out\[$register_chain\]"]
set tied [$port getNet]
if {[llength [$tied getITerms]] != 1} {
  error "scan_out\[$register_chain\] has loads beside its tie cell"
}
foreach term [$tied getITerms] {
  set tie [$term getInst]
  $term disconnect
  odb::dbInst_destroy $tie
}
$port disconnect
odb::dbNet_destroy $tied
$port connect $last
puts $report "chain $register_chain scan_in\[$register_chain\] -> scan_out\[$register_chain\]: [llength $order] flops"
foreach flop $order {
  puts $report "  [$flop getName]"
}
close $report

global_connect
write_db $build/3_1_scan.odb
write_def $build/3_1_scan.def
