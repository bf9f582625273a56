# Setup margin of the top's table address paths, an aim of the project beyond sign-off's bar: the
# least setup slack into the address pins of the eight group tables, in the functional mode at SS,
# timed on the top's sign-off run (its database, parasitics and libraries) with the top's mode file.
# Read into OpenROAD with the database, the mode file leaves the macros out of the mean clock
# arrival that the port budgets count from, as sign-off does. It fails under the aim, and where it
# finds no table, no path or no parasitics.
set run [file normalize $::env(TABLE_TOP_RUN)]
set aim_ps $::env(TABLE_AIM_PS)
set out [file normalize $::env(TABLE_OUT)]

proc need {path} {
  if {![file exists $path]} {
    error "missing: $path"
  }
  return $path
}

# the libraries that sign-off timed the top with at SS, from its own script for the corner
set channel [open [need $run/timing/func/SS/sta.tcl]]
set text [read $channel]
close $channel
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libs]} {
  error "no library list in $run/timing/func/SS/sta.tcl"
}
foreach lib $libs {
  read_liberty [need $lib]
}
read_db [need $run/layout/final.odb]
set spef [need $run/parasitics/SS.spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc constraints/xbar_plane.sdc
set_propagated_clock [all_clocks]

set faults {}

# drivers without parasitics count where their net has a load
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set loaded 0
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> name] && [llength [set pin [get_pins -quiet $name]]]} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr loaded
    }
  }
}
if {$loaded} {
  lappend faults "$loaded loaded nets without parasitics"
}
set pins [get_pins -quiet {g_input[*].u_table.u_sram.u_mem/addr_in[*]}]
set tables [lsort -unique [lmap pin $pins {get_full_name [get_cells -of_objects $pin]}]]
if {[llength $tables] != 8} {
  lappend faults "[llength $tables] group tables with address pins, not 8"
}

# the least slack of each table, and the path of the least of all
set rows {}
set worst {}
# slack in the libraries' time unit, as ps
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
foreach table $tables {
  set table_pins [get_pins [string map {[ \\[ ] \\]} $table]/addr_in*]
  set paths [find_timing_paths -path_delay max -to $table_pins -group_path_count 1]
  if {![llength $paths]} {
    lappend faults "$table: no setup path into its address"
    continue
  }
  set path [lindex $paths 0]
  set slack_ps [expr {[get_property $path slack] * $to_ps}]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  lappend rows [list $table $slack_ps $start $end]
  if {$worst eq "" || $slack_ps < [lindex $worst 1]} {
    set worst [list $table $slack_ps $start $end]
  }
}

set channel [open $out w]
puts $channel [format "%-32s %10s  %s" table setup_ps path]
foreach row $rows {
  lassign $row table slack_ps start end
  puts $channel [format "%-32s %10.1f  %s -> %s" $table $slack_ps $start $end]
  if {$slack_ps < $aim_ps} {
    lappend faults [format "%s: %.1f ps from %s, under the aim of %s ps" $table $slack_ps $start $aim_ps]
  }
}
foreach fault $faults {
  puts $channel "FAIL $fault"
}
if {$worst ne ""} {
  puts $channel [format "least: %.1f ps, %s -> %s" [lindex $worst 1] [lindex $worst 2] [lindex $worst 3]]
}
set verdict [expr {[llength $faults] ? "FAIL, [llength $faults] faults" : "PASS"}]
puts $channel "table address aim: $verdict"
close $channel
set channel [open $out]
puts [read $channel]
close $channel
if {[llength $faults]} {
  exit 1
}
