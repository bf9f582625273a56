source flow/plane/settings.tcl

read_views
read_db $build/4_place.odb
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# clock insertion delay inside the partition, from its views: the rising
# min and max clock tree path tables of its clock pin, by input slew
proc view_insertion {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set found {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template values]} {
      error "$lib gives no ${side}_clock_tree_path"
    }
    set slews {0}
    if {$template ne "scalar"} {
      set pattern [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
      if {![regexp $pattern $text -> slews]} {
        error "$lib has no template $template"
      }
    }
    dict set found $side [list [split $slews ,] [split $values ,]]
  }
  return $found
}

proc lookup {table slew} {
  lassign $table slews values
  if {[llength $slews] == 1 || $slew <= [lindex $slews 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set low [lindex $slews [expr {$i - 1}]]
    set high [lindex $slews $i]
    if {$slew <= $high || $i == [llength $slews] - 1} {
      set a [lindex $values [expr {$i - 1}]]
      set b [lindex $values $i]
      return [expr {$a + ($b - $a) * ($slew - $low) / ($high - $low)}]
    }
  }
}

set insertion [dict create \
  slow [view_insertion $part_views/xbar_part_slow.lib] \
  fast [view_insertion $part_views/xbar_part_fast.lib]]
dict for {corner tables} $insertion {
  puts [format "partition clock insertion at %s, at no slew: %.1f to %.1f ps" $corner \
    [lookup [dict get $tables min] 0] [lookup [dict get $tables max] 0]]
}

# clock wires estimated on M5, where the trunks run
set_wire_rc -clock -layer $clock_wire_layer

# The group tables come off the clock before the tree is built. Left on,
# they join the partitions on a macro tree and are clocked well before their
# own registers. Each then gets a buffer of its own beside the leaf buffer of
# the nearest register, at the same depth, so that its large clock pin does
# not slow that leaf.
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set term [$inst findITerm $table_clock_pin]
    if {[[$term getNet] getName] ne "clk"} {
      error "[$inst getName] is not clocked from clk"
    }
    $term disconnect
    lappend tables $inst
  }
}

# tree from the clock pins, the partitions balanced by their insertion delay
set skew_bound {}
if {[info exists ::env(CTS_SKEW_OPTION)] && $::env(CTS_SKEW_OPTION) ne ""} {
  set skew_bound [list $::env(CTS_SKEW_OPTION) $clock_skew_limit]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$skew_bound

# each table's clock buffer, beside the leaf of the nearest ungated clk register
proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set clocked [dict create]
foreach cell [all_registers -clock clk -edge_triggered] {
  dict set clocked [get_full_name $cell] 1
}

# a leaf counts if only buffers stand between it and the clock pin
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || [string match $::clock_gate_pattern [[$driver getMaster] getName]]} {
      return 0
    }
    set input {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set input [$term getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return 0
    }
    set net $input
  }
  return 1
}

set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [dict exists $clocked [string map {\\ ""} [$inst getName]]]
      && [ungated [[$inst findITerm CLK] getNet]]} {
    lappend registers $inst
  }
}
foreach table $tables {
  lassign [center [[$table findITerm $table_clock_pin] getBBox]] x y
  set best {}
  set distance 1e18
  foreach register $registers {
    lassign [center [$register getBBox]] rx ry
    set far [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$far < $distance} {
      set distance $far
      set best $register
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  set leaf_buffer {}
  foreach term [$leaf getITerms] {
    if {[$term isOutputSignal]} {
      set leaf_buffer [$term getInst]
    }
  }
  if {$leaf_buffer eq ""} {
    error "leaf net [$leaf getName] has no driver"
  }
  regexp {g_input\\?\[(\d+)\\?\]} [$table getName] -> lane
  set name table_clock_$lane
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${name}_buffer]
  set branch [odb::dbNet_create $block $name]
  $branch setSigType CLOCK
  lassign [center [[$table findITerm $table_clock_pin] getBBox]] x y
  $buffer setLocation [expr {$x - [[$leaf_buffer getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
  foreach term [$leaf_buffer getITerms] {
    set net [$term getNet]
    if {[$term isInputSignal] && $net ne "NULL"} {
      [$buffer findITerm [[$term getMTerm] getName]] connect $net
    }
    if {[$term isOutputSignal]} {
      [$buffer findITerm [[$term getMTerm] getName]] connect $branch
    }
  }
  [$table findITerm $table_clock_pin] connect $branch
  puts [format "%s clocked by %s, beside %s of %s, %.1f um from it" [$table getName] $name \
    [$leaf_buffer getName] [$best getName] [ord::dbu_to_microns $distance]]
}
detailed_placement

# budgets read again, against the registers' mean clock arrival
set ::clock_tree_built 1
read_timing
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the copies' pins held to the top's share of each budget; the repair keeps its own hold margin
set part_budget_hold_margin 0
source flow/plane/part_budgets.tcl

# arrival of the partitions' registers against the top's own
proc pin_arrival {corner pin} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc balance_report {stage} {
  set channel [open $::reports/${stage}_clock.txt w]
  set faults {}
  dict for {corner pins} [::clock_arrival::sinks clk] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%s: %d clk registers, mean %.1f ps, from %.1f to %.1f ps" $corner [llength $times] $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    puts $channel $line
    puts $line
    set tables [dict get $::insertion $corner]
    set side [expr {$corner eq "slow" ? "max" : "min"}]
    foreach part [lsort [get_cells u_part*]] {
      set pin [get_pins [get_full_name $part]/clk]
      set at [pin_arrival $corner $pin]
      set slew [get_property $pin slew_${side}_rise]
      set inside [expr {$at + ([lookup [dict get $tables min] $slew] + [lookup [dict get $tables max] $slew]) / 2}]
      set line [format "  %s: pin %.1f ps, registers %.1f ps, %+.1f ps from the mean" \
        [get_full_name $part] $at $inside [expr {$inside - $mean}]]
      puts $channel $line
      puts $line
      if {abs($inside - $mean) > $::part_clock_tolerance} {
        lappend faults "[get_full_name $part] at $corner"
      }
    }
    foreach table [lsort [get_cells -filter "ref_name == fakeram7_256x32" *]] {
      set at [pin_arrival $corner [get_pins [get_full_name $table]/$::table_clock_pin]]
      puts $channel [format "  %s: %.1f ps" [get_full_name $table] $at]
    }
  }
  close $channel
  return $faults
}

set faults [balance_report 5_cts_tree]
report_clock_skew > $reports/5_cts_skew.rpt
if {[llength $faults]} {
  error "partition registers farther than $part_clock_tolerance ps from the top registers' mean: $faults"
}

# setup, then hold at both corners with some margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# reports at the slow corner for setup and the fast one for hold
estimate_parasitics -placement
balance_report 5_cts
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner {slow fast} {
  puts [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {fanout cap slew} \
  -digits 1 > $reports/5_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -digits 1 > $reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt
report_design_area
report_cell_usage > $reports/5_cts_cells.rpt

write_db $build/5_cts.odb
write_def $build/5_cts.def
