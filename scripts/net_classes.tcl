set out [file normalize $::env(CLASS_OUT)]
set top $::env(CLASS_TOP)
set faults {}
interp recursionlimit {} 20000

proc need {path} {
  if {![file exists $path]} {
    error "missing: $path"
  }
  return $path
}

# libraries, netlist and constraints
foreach lib $::env(CLASS_LIBS) {
  read_liberty [need $lib]
}
foreach netlist $::env(CLASS_NETLIST) {
  read_verilog [need $netlist]
}
link_design $top
set ::clock_tree_built 1
read_sdc [need $::env(CLASS_SDC)]

# classes from the strictest down, one bit each
set classes {clock {async reset} {scan enable} {clock gate enable} {synchronizer first stage} register {macro pin} {output port only}}
set bit [dict create]
foreach class $classes {
  dict set bit $class [expr {1 << [dict size $bit]}]
}

# the partitions' own tables, by input port: CELL=TABLE
set blocks [dict create]
if {[info exists ::env(CLASS_BLOCKS)]} {
  foreach entry $::env(CLASS_BLOCKS) {
    lassign [split $entry =] cell table
    set ports [dict create]
    set channel [open [need $table]]
    foreach line [split [read $channel] \n] {
      set fields [split $line \t]
      if {[llength $fields] >= 6 && [regexp {^port (\S+)$} [lindex $fields 1] -> port]} {
        dict set ports $port [lindex $fields 5]
      }
    }
    close $channel
    if {![dict size $ports]} {
      error "no input port rows in $table"
    }
    dict set blocks $cell $ports
  }
}

# each driver pin's slew at each corner, from the timing pass: CORNER=TABLE
set slew_corners {}
if {[info exists ::env(CLASS_SLEWS)]} {
  foreach entry $::env(CLASS_SLEWS) {
    lassign [split $entry =] corner path
    set channel [open [need $path]]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines 0] ne "pin\tslew_ps" || [llength $lines] < 2} {
      error "no slews in $path"
    }
    foreach line [lrange $lines 1 end] {
      lassign [split $line \t] pin slew
      set slews($corner,$pin) $slew
    }
    lappend slew_corners $corner
  }
}

proc name {object} {
  string map {\\ {}} [get_full_name $object]
}

proc all {iterator} {
  set found {}
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

# what each input of a library cell does: clock, async, check, through (outputs) or nothing
proc cell_info {cell} {
  global cell_cache
  set key [$cell name]
  if {[info exists cell_cache($key)]} {
    return $cell_cache($key)
  }
  set info [dict create memory [get_property $cell is_memory] buffer [expr {[$cell is_buffer] || [$cell is_inverter]}] \
    register 0]
  foreach port [all [$cell liberty_port_iterator]] {
    if {[get_property $port is_register_clock]} {
      dict set info register 1
    }
  }
  foreach arcs [$cell timing_arc_sets] {
    if {[$arcs from] eq "NULL"} {
      continue
    }
    set from [[$arcs from] name]
    set to [[$arcs to] name]
    switch -- [$arcs role] {
      combinational - {tristate enable} - {tristate disable} - {Latch D to Q} {
        dict set info through $from [lsort -unique [concat [expr {[dict exists $info through $from] ? [dict get $info through $from] : {}}] $to]]
      }
      {Reg Set/Clr} {
        dict set info async $from 1
      }
      recovery - removal {
        dict set info async $to 1
      }
      setup - hold {
        dict set info check $to 1
      }
    }
  }
  set cell_cache($key) $info
  return $info
}

# the pins of a net across the hierarchy: leaf pins and the top's ports
proc net_pins {net} {
  global pins_cache
  set key [name [$net highest_connected_net]]
  if {![info exists pins_cache($key)]} {
    set pins {}
    foreach pin [all [$net connected_pin_iterator]] {
      if {[$pin is_leaf] || [$pin is_top_level_port]} {
        lappend pins $pin
      }
    }
    set pins_cache($key) [lsort -unique $pins]
  }
  return $pins_cache($key)
}

proc drivers {net} {
  lmap pin [net_pins $net] {
    if {[$pin is_top_level_port] ? [sta::pin_direction $pin] ni {input bidirect} : ![$pin is_driver]} continue
    set pin
  }
}

proc loads {net} {
  lmap pin [net_pins $net] {
    if {[$pin is_top_level_port] ? [sta::pin_direction $pin] ni {output bidirect} : ![$pin is_load]} continue
    set pin
  }
}

# a port's net hangs on its terminal
proc pin_net {pin} {
  if {[$pin is_top_level_port]} {
    set term [$pin term]
    return [expr {$term eq "NULL" ? "NULL" : [$term net]}]
  }
  $pin net
}

proc cell_of {pin} {
  [$pin instance] liberty_cell
}

proc is_buffer {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set cell [cell_of $pin]
  expr {$cell ne "NULL" && [dict get [cell_info $cell] buffer]}
}

proc outputs {instance} {
  lmap pin [all [$instance pin_iterator]] {
    if {[sta::pin_direction $pin] ni {output tristate bidirect}} continue
    set pin
  }
}

# the driver ahead of a pin, through buffers and inverters
proc source {pin} {
  set net [pin_net $pin]
  if {$net eq "NULL"} {
    return {}
  }
  set found [drivers $net]
  if {[llength $found] != 1} {
    return {}
  }
  set driver [lindex $found 0]
  if {[is_buffer $driver]} {
    foreach input [all [[$driver instance] pin_iterator]] {
      if {[sta::pin_direction $input] eq "input"} {
        return [source $input]
      }
    }
  }
  return $driver
}

# the loads that a driver reaches through buffers and inverters
proc tree_loads {pin} {
  set net [pin_net $pin]
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  foreach load [loads $net] {
    if {[is_buffer $load]} {
      foreach output [outputs [$load instance]] {
        lappend found {*}[tree_loads $output]
      }
    } else {
      lappend found $load
    }
  }
  return $found
}

proc register_clock {pin} {
  set port [$pin liberty_port]
  expr {$port ne "NULL" && [get_property $port is_register_clock]}
}

proc clock_names {pin} {
  lsort [lmap clock [get_property $pin clocks] { get_name $clock }]
}

# scan enable: the port's net and its buffer tree
set scan_tree [dict create]
set scan_port scan_en
set waiting {}
set port_pin [[sta::top_instance] find_pin $scan_port]
if {$port_pin ne "NULL"} {
  lappend waiting [pin_net $port_pin]
}
while {[llength $waiting]} {
  set waiting [lassign $waiting net]
  if {$net eq "NULL" || [dict exists $scan_tree [name [$net highest_connected_net]]]} {
    continue
  }
  dict set scan_tree [name [$net highest_connected_net]] 1
  foreach load [loads $net] {
    if {[is_buffer $load]} {
      foreach output [outputs [$load instance]] {
        lappend waiting [pin_net $output]
      }
    }
  }
}
if {![dict size $scan_tree]} {
  lappend faults "no scan enable port $scan_port"
}
proc in_scan_tree {net} {
  dict exists $::scan_tree [name [$net highest_connected_net]]
}

# The kit's scan flops carry no test_cell group, so the scan input is known by its name.
set scan_in_pin SI

# Synchronizer first stages: a register whose data comes, through buffers only, from another
# clock's register or from an asynchronous input port, and whose output feeds only registers of
# its own clock.
set first_stages [dict create]
foreach instance [sta::network_leaf_instances] {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL" || ![dict get [cell_info $cell] register] || [dict get [cell_info $cell] memory]} {
    continue
  }
  set info [cell_info $cell]
  set clock_pin {}
  set data {}
  foreach pin [all [$instance pin_iterator]] {
    if {[$pin liberty_port] eq "NULL"} {
      continue
    }
    set port [[$pin liberty_port] name]
    if {[register_clock $pin]} {
      set clock_pin $pin
    } elseif {[dict exists $info check $port] && $port ne $scan_in_pin && [pin_net $pin] ne "NULL" && ![in_scan_tree [pin_net $pin]]} {
      lappend data $pin
    }
  }
  if {$clock_pin eq "" || ![llength [set own [clock_names $clock_pin]]]} {
    continue
  }
  foreach pin $data {
    set from [source $pin]
    if {$from eq ""} {
      continue
    }
    if {[$from is_top_level_port]} {
      # a port counts as asynchronous only where the constraints cut its hold path
      if {[sta::is_clock $from] || [in_scan_tree [pin_net $from]]
          || [llength [find_timing_paths -from $from -to $pin -path_delay min]]} {
        continue
      }
    } else {
      set driver_cell [cell_of $from]
      if {$driver_cell eq "NULL" || ![dict get [cell_info $driver_cell] register]} {
        continue
      }
      set driver_clocks {}
      foreach other [all [[$from instance] pin_iterator]] {
        if {[register_clock $other]} {
          set driver_clocks [clock_names $other]
        }
      }
      if {![llength $driver_clocks] || $driver_clocks eq $own} {
        continue
      }
    }
    set next 0
    set only 1
    foreach output [outputs $instance] {
      foreach load [tree_loads $output] {
        set load_cell [expr {[$load is_top_level_port] ? "NULL" : [cell_of $load]}]
        if {$load_cell eq "NULL" || ![dict get [cell_info $load_cell] register]
            || ![dict exists [cell_info $load_cell] check [[$load liberty_port] name]]} {
          set only 0
          break
        }
        set load_clock {}
        foreach other [all [[$load instance] pin_iterator]] {
          if {[register_clock $other]} {
            set load_clock [clock_names $other]
          }
        }
        if {$load_clock ne $own} {
          set only 0
          break
        }
        if {[[$load liberty_port] name] ne $scan_in_pin} {
          incr next
        }
      }
    }
    if {$only && $next} {
      dict set first_stages [name $pin] [name $from]
    }
  }
}

# every first stage that the constraints name must be among them
set channel [open $::env(CLASS_SDC)]
set sdc_text [read $channel]
close $channel
foreach pattern [lsort -unique [regexp -all -inline {[^\s\{\}\[\]"]*stage1[^\s\{\}\[\]"]*} $sdc_text]] {
  set named [get_pins -quiet $pattern]
  if {![llength $named]} {
    lappend faults "the constraints name $pattern, which matches no pin"
  }
  foreach pin $named {
    if {![dict exists $first_stages [name $pin]]} {
      lappend faults "[name $pin] is named as a synchronizer in the constraints but not found as one"
    }
  }
}

# the kind of one load pin, and the classes that it leads to
proc load_kind {pin} {
  global bit blocks
  if {[$pin is_top_level_port]} {
    return [list "output port" [dict get $bit {output port only}]]
  }
  if {[sta::is_clock $pin]} {
    return [list clock [dict get $bit clock]]
  }
  set instance [$pin instance]
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} {
    return [list "no view" 0]
  }
  set port [[$pin liberty_port] name]
  set cell_name [$cell name]
  if {[dict exists $blocks $cell_name]} {
    set table [dict get $blocks $cell_name]
    set port [string range [name $pin] [string length [name $instance]/] end]
    set class [expr {[dict exists $table $port] ? [dict get $table $port] : "none"}]
    if {$class eq "no endpoint"} {
      return [list "partition no endpoint" 0]
    }
    # A port that only feeds the partition's outputs ends in the top's logic, which the
    # partition's table cannot show, so it is reported rather than guessed.
    if {$class eq "output port only"} {
      return [list "partition feedthrough" 0]
    }
    if {![dict exists $bit $class]} {
      return [list "partition pin without class" 0]
    }
    return [list "partition $class" [dict get $bit $class]]
  }
  set info [cell_info $cell]
  if {[dict exists $info async $port]} {
    return [list "async reset" [dict get $bit {async reset}]]
  }
  foreach output [outputs $instance] {
    if {[sta::is_clock $output]} {
      return [list "clock gate enable" [dict get $bit {clock gate enable}]]
    }
  }
  if {[dict get $info memory]} {
    return [list "macro pin" [dict get $bit {macro pin}]]
  }
  if {[dict exists $info check $port]} {
    if {[dict exists $::first_stages [name $pin]]} {
      return [list "synchronizer first stage" [dict get $bit {synchronizer first stage}]]
    }
    if {[in_scan_tree [pin_net $pin]]} {
      return [list "scan enable" [dict get $bit {scan enable}]]
    }
    return [list register [dict get $bit register]]
  }
  if {[dict exists $info through $port]} {
    set mask 0
    foreach to [dict get $info through $port] {
      set output [$instance find_pin $to]
      if {$output ne "NULL" && [pin_net $output] ne "NULL"} {
        set mask [expr {$mask | [cone [pin_net $output]]}]
      }
    }
    return [list logic $mask]
  }
  return [list unused 0]
}

# classes at the end of a net's fan-out cone; a loop counts as reaching nothing
proc cone {net} {
  global cone_cache
  set key [name [$net highest_connected_net]]
  if {[info exists cone_cache($key)]} {
    return $cone_cache($key)
  }
  set cone_cache($key) 0
  set mask 0
  foreach pin [loads $net] {
    set mask [expr {$mask | [lindex [load_kind $pin] 1]}]
  }
  set cone_cache($key) $mask
  return $mask
}

# The nets on the clock pins of the clock gates that a net's cone reaches, or of the partition
# that holds them, for the time that each gate's latch is open.
proc clock_inputs {instance} {
  lsort -unique [lmap pin [all [$instance pin_iterator]] {
    if {[sta::pin_direction $pin] ne "input" || ![sta::is_clock $pin] || [pin_net $pin] eq "NULL"} continue
    name [[pin_net $pin] highest_connected_net]
  }]
}

proc gate_clocks {net} {
  global gate_cache
  set key [name [$net highest_connected_net]]
  if {[info exists gate_cache($key)]} {
    return $gate_cache($key)
  }
  set gate_cache($key) {}
  set found {}
  foreach pin [loads $net] {
    lassign [load_kind $pin] kind
    if {$kind in {"clock gate enable" "partition clock gate enable"}} {
      lappend found {*}[clock_inputs [$pin instance]]
    } elseif {$kind eq "logic"} {
      set info [cell_info [cell_of $pin]]
      foreach to [dict get $info through [[$pin liberty_port] name]] {
        set output [[$pin instance] find_pin $to]
        if {$output ne "NULL" && [pin_net $output] ne "NULL"} {
          lappend found {*}[gate_clocks [pin_net $output]]
        }
      }
    }
  }
  set gate_cache($key) [lsort -unique $found]
  return $gate_cache($key)
}

proc net_class {net mask} {
  global classes bit
  foreach pin [net_pins $net] {
    if {[sta::is_clock $pin]} {
      return clock
    }
  }
  if {[in_scan_tree $net]} {
    return "scan enable"
  }
  foreach class $classes {
    if {$mask & [dict get $bit $class]} {
      return $class
    }
  }
  return "no endpoint"
}

proc driver_text {net} {
  set found [drivers $net]
  if {![llength $found]} {
    return [list none -]
  }
  set pin [lindex $found 0]
  if {[$pin is_top_level_port]} {
    set text "port [name $pin]"
    set instance -
  } else {
    set cell [cell_of $pin]
    set text "[expr {$cell eq "NULL" ? [[[$pin instance] cell] name] : [$cell name]}]/[[$pin liberty_port] name]"
    set instance [name [$pin instance]]
  }
  if {[llength $found] > 1} {
    append text " +[expr {[llength $found] - 1}]"
  }
  list $text $instance
}

# the faster driver where a net has several, and - where timing gave none
proc slew_text {net corner} {
  global slews
  set found {}
  foreach pin [drivers $net] {
    set key $corner,[name $pin]
    if {[info exists slews($key)] && $slews($key) ne "-"} {
      lappend found $slews($key)
    }
  }
  expr {[llength $found] ? [tcl::mathfunc::min {*}$found] : "-"}
}

# one row a net name: net, driver, driver instance, load kinds, load pins, class, gate clocks
set table [open $out w]
puts $table [join [concat {net driver instance sinks loads class gate_clocks} [lmap corner $slew_corners { string cat slew_ $corner }]] \t]
dict for {pin from} $first_stages {
  puts $table "# synchronizer first stage $pin from $from"
}
set counts [dict create]
set ungated [dict create]
foreach net [get_nets -hierarchical *] {
  if {[$net is_power] || [$net is_ground]} {
    continue
  }
  set kinds [dict create]
  set pins [dict create]
  set mask 0
  foreach pin [loads $net] {
    lassign [load_kind $pin] kind bits
    dict incr kinds $kind
    set mask [expr {$mask | $bits}]
    if {[$pin is_top_level_port]} {
      dict incr pins port
    } else {
      set cell [cell_of $pin]
      dict incr pins "[expr {$cell eq "NULL" ? [[[$pin instance] cell] name] : [$cell name]}]/[[$pin liberty_port] name]"
    }
    if {$kind in {"no view" "partition pin without class" "partition feedthrough"}} {
      lappend faults "[name $pin]: $kind"
    }
  }
  set class [net_class $net $mask]
  dict incr counts $class
  lassign [driver_text $net] driver instance
  set sinks [join [lmap {kind count} $kinds { string cat [string map {" " _} $kind] * $count }] " "]
  set load_text [join [lmap {pin count} $pins { string cat $pin * $count }] " "]
  set timing [lmap corner $slew_corners { slew_text $net $corner }]
  set gates -
  if {$class eq "clock gate enable"} {
    set gates [join [gate_clocks $net] " "]
    if {$gates eq ""} {
      set gates -
      dict incr ungated $class
    }
  }
  puts $table [join [concat [list [name $net] $driver $instance $sinks $load_text $class $gates] $timing] \t]
}

# unconnected input ports, so that the level above finds every port
foreach port [all [[sta::top_instance] pin_iterator]] {
  if {[sta::pin_direction $port] eq "input" && [pin_net $port] eq "NULL"} {
    puts $table [join [concat [list - "port [name $port]" - - - "no endpoint" -] [lmap corner $slew_corners { string cat - }]] \t]
  }
}
close $table

dict for {class count} $counts {
  puts [format "net-class %-26s %6d" $class $count]
}
puts "clock gate enables without a gate clock: [expr {[dict exists $ungated {clock gate enable}] ? [dict get $ungated {clock gate enable}] : 0}]"
puts "first stages: [dict size $first_stages]"
dict for {pin from} $first_stages {
  puts "  $pin from $from"
}
foreach fault [lsort -unique $faults] {
  puts "FAIL $fault"
}
puts "net classes: [expr {[llength $faults] ? "FAIL" : "PASS"}], table in $out"
exit [expr {[llength $faults] ? 1 : 0}]
