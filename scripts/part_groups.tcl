# worst setup slack at SS and hold slack at FF of each port group of the partition alone, from its
# sign-off run, for the rebudget and the margin report
set script [file normalize [info script]]
set run [file normalize $::env(GROUP_PART_RUN)]
set groups {
  {inbound enable} {from {ib_valid* ib_sop*}}
  inbound {from {ib_data* ib_hdr* ib_dest* ib_eop* ib_good*}}
  {slot return} {to {xp_free*}}
  outbound {to {ob_data* ob_hdr* ob_valid* ob_sop* ob_eop*}}
  {egress credit} {from {ob_credit*}}
  {credit limit} {from {cfg_credit_limit*}}
  reset {from {rst_n}}
}
set corners {SS max setup FF min hold}

proc need {path} {
  if {![file exists $path]} {
    error "missing: $path"
  }
  return $path
}

# each corner in a session of its own
if {![info exists ::env(GROUP_CORNER)]} {
  set out [file normalize $::env(GROUP_OUT)]
  set slacks [dict create]
  set faults {}
  foreach {corner delay side} $corners {
    set log [file rootname $out].$corner.log
    if {[catch {exec env GROUP_CORNER=$corner openroad -no_splash -exit $script > $log 2>@1}]} {
      lappend faults "$corner: the session failed, see $log"
      continue
    }
    set channel [open $log]
    foreach line [split [read $channel] \n] {
      if {![string match "group-slack\t*" $line]} {
        continue
      }
      set fields [lrange [split $line \t] 1 end]
      if {[llength $fields] != 2 || ![dict exists $groups [lindex $fields 0]] || ![string is double -strict [lindex $fields 1]]} {
        lappend faults "$corner: unparsed line: $line"
        continue
      }
      dict set slacks [lindex $fields 0] $side [lindex $fields 1]
    }
    close $channel
  }
  set channel [open $out w]
  puts $channel "group,partition_setup_slack_ps,partition_hold_slack_ps"
  dict for {group rule} $groups {
    if {![dict exists $slacks $group setup] || ![dict exists $slacks $group hold]} {
      lappend faults "$group: no setup or hold slack"
      continue
    }
    puts $channel [format "%s,%.1f,%.1f" $group [dict get $slacks $group setup] [dict get $slacks $group hold]]
    puts [format "%-14s setup %7.1f ps  hold %7.1f ps" $group [dict get $slacks $group setup] [dict get $slacks $group hold]]
  }
  close $channel
  foreach fault $faults {
    puts "FAIL $fault"
  }
  if {[llength $faults]} {
    file delete $out
    exit 1
  }
  exit 0
}

# One session: the libraries, layout and parasitics that sign-off timed the corner with. The
# session reads the database, as sign-off does, so that the macros are left out of the
# registers' mean and the budgets count from the same reference pin.
set corner $::env(GROUP_CORNER)
set delay [dict get [dict create SS max FF min] $corner]
set channel [open [need $run/timing/func/$corner/sta.tcl]]
if {![regexp {set ::so::libs \[list ([^\]]*)\]} [read $channel] -> libs]} {
  error "no library list in $run/timing/func/$corner/sta.tcl"
}
close $channel
foreach lib $libs {
  read_liberty [need $lib]
}
read_db [need $run/layout/final.odb]
read_spef [need $run/parasitics/$corner.spef]

set ::clock_tree_built 1
read_sdc constraints/xbar_part.sdc
set_propagated_clock [all_clocks]

# The budget file's port loads come after the constraints' first arrival, which fixed each net's
# reduced model, so the parasitics are read again as sign-off reads them.
read_spef [need $run/parasitics/$corner.spef]

# The budgets read here must be those that the run was timed at, or its slack says nothing
# about them, so the constraints as read are written out and compared with the run's own.
# The two files may differ in their time unit, which the clock period shows.
proc sdc_text {file} {
  set channel [open [need $file]]
  set text [read $channel]
  close $channel
  if {![regexp {\ncreate_clock -name clk -period ([\d.]+) } $text -> period]} {
    error "no clk period in $file"
  }
  return [list $text $period]
}
proc max_budget {text port} {
  set name [string map {[ \\[ ] \\] $ \\$} $port]
  if {![regexp "\nset_(?:in|out)put_delay (\[-\\d.\]+) \[^\n\]* -max \[^\n\]*\\\[get_ports \\{$name\\}\\\]\n" $text -> value]} {
    error "no -max budget of $port"
  }
  return $value
}
set written [file rootname $::env(GROUP_OUT)].$corner.sdc
write_sdc $written
lassign [sdc_text $written] here_text here_period
lassign [sdc_text $run/timing/func/$corner/effective.sdc] signed_text signed_period
dict for {group rule} $groups {
  set port [get_full_name [lindex [get_ports [lindex $rule 1 0]] 0]]
  set here [expr {[max_budget $here_text $port] / $here_period}]
  set signed [expr {[max_budget $signed_text $port] / $signed_period}]
  if {abs($here - $signed) > 1e-4} {
    error [format "%s: %s has a budget of %.4f periods here and %.4f in the sign-off run, which was timed at other budgets" \
      $group $port $here $signed]
  }
}

dict for {group rule} $groups {
  lassign $rule side patterns
  set paths [find_timing_paths -$side [get_ports $patterns] -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no path for group $group"
  }
  set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
  puts [format "group-slack\t%s\t%.1f" $group $slack]
}
