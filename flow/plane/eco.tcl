source flow/plane/settings.tcl
source flow/plane/eco_settings.tcl

read_views
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports
file mkdir $reports
set db [ord::get_db]
set block [ord::get_db_block]

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

# fill comes out so that the new cells find room, and goes back in at the end
remove_fillers
global_route -start_incremental

# edits of the generated patch
set touched_nets {}
set new_cells {}

proc eco_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::new_cells $inst
}

proc eco_output {name pin} {
  set net [odb::dbNet_create $::block ${name}_$pin]
  [[$::block findInst $name] findITerm $pin] connect $net
  return $net
}

# New loads on a net of the layout hang on a buffer of their own beside its driver,
# so that the routed paths of release 1.1 keep their load and the new paths a driver
# that repair can size.
set taps {}
set tap_drivers {}
proc eco_pin_net {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name in the layout"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  set key [$net getName]
  if {![dict exists $::taps $key]} {
    set name eco_tap_[dict size $::taps]
    eco_cell $name $::eco_tap_buffer
    [[$::block findInst $name] findITerm A] connect $net
    dict set ::taps $key [eco_output $name Y]
    dict set ::tap_drivers $name $inst
    lappend ::touched_nets $key
  }
  return [dict get $::taps $key]
}

proc eco_port_net {port} {
  error "eco: port $port feeds the change directly"
}

proc eco_connect {name pin net} {
  [[$::block findInst $name] findITerm $pin] connect $net
}

# the old net of a rewired pin is kept, so that the dead logic behind it can be swept
set old_nets {}
proc eco_rewire {inst_name pin net} {
  set iterm [[$::block findInst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::old_nets $old
  }
  $iterm disconnect
  $iterm connect $net
  lappend ::touched_nets [$net getName]
}

source $::env(ECO_EDITS)
puts "eco: [llength $new_cells] cells added by the patch, [llength $old_nets] register inputs rewired"

# Logic left without loads is removed, walking back from the old register inputs.
# Registers, macros, partitions and clock cells stay.
proc loaded {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# nets go by name, since a net met twice may have been destroyed in between
set removed {}
set pending {}
foreach net $old_nets {
  lappend pending [$net getName]
}
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [loaded $net] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getType] ne "CORE" || [[$driver getMaster] isSequential]} {
    continue
  }
  set outputs_loaded 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal] && [loaded $other]} {
      set outputs_loaded 1
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [$other getName]
    }
  }
  if {$outputs_loaded} {
    continue
  }
  lappend removed [$driver getName]
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  foreach input $inputs {
    lappend touched_nets $input
    lappend pending $input
  }
}
puts "eco: [llength $removed] cells removed with no loads left"

# New cells start at the mean place of the pins that they drive, so that each cone
# gathers at its register and only its inputs travel. They are then legalized with
# every other cell locked.
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [$other isInputSignal]} {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}

set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set core [$block getCoreArea]
foreach inst $new_cells {
  set place_x($inst) [expr {([$core xMin] + [$core xMax]) / 2}]
  set place_y($inst) [expr {([$core yMin] + [$core yMax]) / 2}]
}
foreach {name driver} $tap_drivers {
  set box [$driver getBBox]
  set inst [$block findInst $name]
  set place_x($inst) [expr {([$box xMin] + [$box xMax]) / 2}]
  set place_y($inst) [expr {([$box yMin] + [$box yMax]) / 2}]
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $tap_drivers [$inst getName]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [neighbours $inst] {
      if {[dict exists $new_names [$other getName]]} {
        set x $place_x($other)
        set y $place_y($other)
      } elseif {[$other isPlaced]} {
        set box [$other getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        continue
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} {
      set place_x($inst) [expr {round($sum_x / $count)}]
      set place_y($inst) [expr {round($sum_y / $count)}]
    }
  }
}
foreach inst $new_cells {
  $inst setLocation $place_x($inst) $place_y($inst)
  $inst setPlacementStatus PLACED
}

proc lock_start_cells {status} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
    }
  }
}

lock_start_cells LOCKED
detailed_placement
check_placement -verbose

# Repair on the placement, at both corners, of the nets that the patch touched. Start cells
# and every other net are held, because the estimate on the placement reads the routed
# paths of release 1.1 as worse than they are, and repair would rebuild them.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend touched_nets [[$iterm getNet] getName]
    }
  }
}
set open_nets {}
foreach name $touched_nets {
  dict set open_nets $name 1
}

proc hold_start {value} {
  foreach name [dict keys $::start_cells] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getType] eq "CORE"} {
      $inst setDoNotTouch $value
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $::open_nets [$net getName]]} {
      $net setDoNotTouch $value
    }
  }
}

hold_start 1
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
lock_start_cells PLACED
hold_start 0

# the added cells, buffers of the repair included
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend touched_nets [[$iterm getNet] getName]
      }
    }
  }
}
puts "eco: [llength $added] cells added in all"

# start cells that are gone, fill aside
set gone {}
foreach name [dict keys $start_cells] {
  if {![string match FILLER_* $name] && [$block findInst $name] eq "NULL"} {
    lappend gone $name
  }
}
set channel [open $reports/eco_removed.txt w]
puts $channel [join [lsort $gone] \n]
close $channel
puts "eco: [llength $gone] start cells removed, [llength $removed] of them with no loads left"

# only the nets touched are routed again
global_route -end_incremental
set rerouted {}
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set rerouted [$net getName] 1
}
puts "eco: [dict size $rerouted] nets to route"

filler_placement $fill_cells
check_placement -verbose
global_connect
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $reports/eco_route_antenna.rpt

write_db $build/6_route.odb
write_def $build/6_route.def
