set script [file normalize [info script]]
set handoff [file normalize $::env(HANDOFF)]
set logs [file normalize $::env(HANDOFF_LOGS)]
set levels {xbar_part xbar_plane}

# setup at the slow corner, hold at the fast one, as sign-off judges them
set checks {setup slow SS max hold fast FF min}

# each level and corner in a session of its own, with that corner alone loaded
if {![info exists ::env(HANDOFF_LEVEL)]} {
  package require json
  set rows {}
  set faults {}
  foreach level $levels {
    foreach {check corner name side} $checks {
      set log $logs/timing_${level}_$name.log
      if {[catch {exec env HANDOFF_LEVEL=$level HANDOFF_CORNER=$corner HANDOFF_SIDE=$side \
          sta -no_splash -exit $script > $log 2>@1} message]} {
        lappend faults "$level $name: the session failed, see $log"
        continue
      }
      set channel [open $log]
      set found {}
      foreach line [split [read $channel] \n] {
        if {[string match "handoff-slack *" $line]} {
          set found [lrange $line 1 end]
        } elseif {[regexp {^handoff-unannotated (\d+)$} $line -> count] && $count} {
          lappend faults "$level $name: $count nets without parasitics"
        }
      }
      close $channel
      if {[llength $found] != 2 || ![string is double -strict [lindex $found 0]]} {
        lappend faults "$level $name: no slack in $log"
        continue
      }
      lassign $found slack endpoint

      # sign-off's figure of the same check, where its run is at hand
      set run [expr {$level eq "xbar_part" ? $::env(PART_SIGNOFF_RUN) : $::env(PLANE_SIGNOFF_RUN)}]
      set signoff ""
      set signoff_path ""
      if {[file exists $run/report.json]} {
        set channel [open $run/report.json]
        set report [json::json2dict [read $channel]]
        close $channel
        set figure ${check}_slack_func_${name}_ns
        if {[dict exists $report figures $figure]} {
          set signoff [expr {1000.0 * [dict get $report figures $figure]}]
        }
        foreach item [dict get $report checks slack items] {
          if {[dict get $item name] eq "$check/func/$name"} {
            regexp {, (.*)$} [dict get $item text] -> signoff_path
          }
        }
      }
      if {$slack < 0} {
        lappend faults "$level $name: $check slack [format %.1f $slack] ps"
      }
      lappend rows [list $level $check $name $slack $signoff $endpoint $signoff_path]
    }
  }

  set table [open $handoff/timing.txt w]
  foreach channel [list $table stdout] {
    puts $channel "functional mode on the hand-off set in the open timer, against sign-off's figures (ps)"
    puts $channel [format "%-10s %-5s %-3s %9s %9s %8s" level check pvt handoff signoff change]
    foreach row $rows {
      lassign $row level check name slack signoff
      set figure none
      set change ""
      if {$signoff ne ""} {
        set figure [format %+.1f $signoff]
        set change [format %+.1f [expr {$slack - $signoff}]]
      }
      puts $channel [format "%-10s %-5s %-3s %+9.1f %9s %8s" $level $check $name $slack $figure $change]
    }
    puts $channel ""
    puts $channel "worst paths, hand-off set and sign-off"
    foreach row $rows {
      lassign $row level check name slack signoff endpoint path
      puts $channel "$level $check $name: $endpoint"
      puts $channel "$level $check $name, sign-off: [expr {$path eq "" ? "none" : $path}]"
    }
    foreach fault $faults {
      puts $channel "FAIL $fault"
    }
    puts $channel "hand-off timing: [expr {[llength $faults] ? "FAIL" : "PASS"}]"
  }
  close $table
  exit [expr {[llength $faults] ? 1 : 0}]
}

# one session: a level at a corner
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set side $::env(HANDOFF_SIDE)
set folder $handoff/$level
set prefix [expr {$level eq "xbar_part" ? "PART" : "PLANE"}]

# the top sees each partition through its Liberty view
foreach lib $::env(${prefix}_[string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_verilog $folder/$level.v
link_design $level

# the level's own parasitics only
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $folder/$level.spef] 1]
read_spef $folder/$level.spef
sta::set_path_divider /

# a driver without parasitics counts only where its net has a load
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> name] && [llength [set pin [get_pins -quiet $name]]]} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net]])} {
      incr unannotated
      puts "unannotated driver $name"
    }
  }
}
puts "handoff-unannotated $unannotated"

read_sdc $folder/${level}_func.sdc

set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  error "no $side path"
}
set path [lindex $paths 0]
set start [get_full_name [get_property $path startpoint]]
set end [get_full_name [get_property $path endpoint]]
puts "handoff-slack [format %.2f [get_property $path slack]] {$start to $end}"
report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1
