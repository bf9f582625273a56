set out [file normalize $::env(SLEW_OUT)]

proc need {path} {
  if {![file exists $path]} {
    error "missing: $path"
  }
  return $path
}

proc all {iterator} {
  set found {}
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

# libraries, netlist, constraints and parasitics of one corner
foreach lib $::env(SLEW_LIBS) {
  read_liberty [need $lib]
}
foreach netlist $::env(SLEW_NETLIST) {
  read_verilog [need $netlist]
}
link_design $::env(SLEW_TOP)
set ::clock_tree_built 1
read_sdc [need $::env(SLEW_SDC)]
set spef [need $::env(SLEW_SPEF)]

# parasitics of another netlist leave nets unannotated, and read_spef only warns of them
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
sta::redirect_string_begin
set failed [catch {read_spef $spef} message]
set printed [sta::redirect_string_end]
sta::set_path_divider /
puts -nonewline $printed
if {$failed} {
  error $message
}
set warnings [lsearch -all -inline -regexp [split $printed \n] {^(Warning|Error)}]
if {[llength $warnings]} {
  puts "FAIL [llength $warnings] warnings from reading $spef"
  exit 1
}

# The early slews are the fastest that timing finds at a pin, so each driver gets the faster of
# its early rise and fall. A constant or untimed pin has none.
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set pins [lmap port [all [[sta::top_instance] pin_iterator]] {
  if {[sta::pin_direction $port] ni {input bidirect}} continue
  set port
}]
foreach instance [sta::network_leaf_instances] {
  foreach pin [all [$instance pin_iterator]] {
    if {[sta::pin_direction $pin] in {output tristate bidirect}} {
      lappend pins $pin
    }
  }
}

set table [open $out w]
puts $table [join {pin slew_ps} \t]
set timed 0
foreach pin $pins {
  set slews {}
  foreach property {slew_min_rise slew_min_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && $value > 0} {
      lappend slews $value
    }
  }
  if {[llength $slews]} {
    incr timed
    set text [format %.3f [expr {[tcl::mathfunc::min {*}$slews] * $to_ps}]]
  } else {
    set text -
  }
  puts $table [join [list [string map {\\ {}} [get_full_name $pin]] $text] \t]
}
close $table

puts "driver pins: [llength $pins], $timed with a slew"
if {!$timed} {
  puts "FAIL no driver pin has a slew"
  exit 1
}
puts "net slews: PASS, table in $out"
