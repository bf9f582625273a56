source flow/plane/settings.tcl

read_views
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

# The plan may keep the global routes of the touched nets below a layer, and give them a wider
# spacing, so that they couple less to the clock tree and to the nets beside them.
set eco_top_layer M7
set eco_spacing ""
if {[info exists ::env(ECO_PLAN)] && $::env(ECO_PLAN) ne ""} {
  source $::env(ECO_PLAN)
}
set_routing_layers -signal M2-$eco_top_layer -clock $clock_layers
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# every cell with its master and place, which the edits must leave as they are
proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  lsort -index 0 $places
}

set start_places [cell_places]
global_route -start_incremental

# edits from the plan: spare inputs leave their ties, spare outputs drive new nets
set touched {}
set held {}

proc find_pin {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }

  # spare cells and their ties are held against repair, and are held again once rewired
  release $inst
  if {[$iterm getNet] ne "NULL"} {
    release [$iterm getNet]
  }
  return $iterm
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  release $net
  return $net
}

proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held $object
  }
}

proc eco_output {inst_name pin net_name} {
  set iterm [find_pin $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "eco: $inst_name/$pin already drives [[$iterm getNet] getName]"
  }
  if {[$::block findNet $net_name] ne "NULL"} {
    error "eco: net $net_name exists already"
  }
  $iterm connect [odb::dbNet_create $::block $net_name]
  lappend ::touched $net_name
}

proc eco_input {inst_name pin net_name} {
  set iterm [find_pin $inst_name $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || ![regexp {^spare_\w+_(lo|hi)$} [$old getName]]} {
    error "eco: $inst_name/$pin is not on a spare tie"
  }
  $iterm disconnect
  $iterm connect [find_net $net_name]
  lappend ::touched [$old getName] $net_name
}

proc eco_rewire {inst_name pin net_name} {
  set iterm [find_pin $inst_name $pin]
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  $iterm disconnect
  $iterm connect [find_net $net_name]
  lappend ::touched [$old getName] $net_name
}

source $::env(ECO_EDITS)
foreach object $held {
  $object setDoNotTouch 1
}

if {[cell_places] ne $start_places} {
  error "eco: the edits changed a cell or its place"
}

# Only the touched nets lose their wires. Every tie and tapped net still ends on pins that
# have left it, so it is routed again whole.
set touched [lsort -unique $touched]
if {$eco_spacing ne ""} {
  create_ndr -name eco_spacing -spacing $eco_spacing
  foreach name $touched {
    if {![regexp {^spare_\w+_(lo|hi)$} $name]} {
      assign_ndr -ndr eco_spacing -net $name
    }
  }
}
foreach name $touched {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets to route: [join $touched { }]"
set channel [open $reports/eco_touched.txt w]
puts $channel [join $touched \n]
close $channel

global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $reports/eco_route_antenna.rpt

if {[cell_places] ne $start_places} {
  error "eco: routing changed a cell or its place"
}

# the ECO's own stage name, or the routed stage's
set stage [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "6_route"}]
write_db $build/$stage.odb
write_def $build/$stage.def
