set script [file normalize [info script]]
set top_run [file normalize $::env(FLAT_TOP_RUN)]
set part_run [file normalize $::env(FLAT_PART_RUN)]
set out [file normalize $::env(FLAT_OUT)]
set parts {u_part0 u_part1 u_part2 u_part3}
set modes {func constraints/xbar_plane.sdc shift constraints/xbar_plane_shift.sdc}
set corners {SS FF}

# port groups of the partition, as the budgets have them
set groups {
  {inbound enable} {input {ib_valid* ib_sop*}}
  inbound {input {ib_data* ib_hdr* ib_dest* ib_eop* ib_good*}}
  {slot return} {output {xp_free*}}
  outbound {output {ob_data* ob_hdr* ob_valid* ob_sop* ob_eop*}}
  {egress credit} {input {ob_credit*}}
  {credit limit} {input {cfg_credit_limit*}}
  reset {input {rst_n}}
  {scan in} {input {scan_in*}}
  {scan out} {output {scan_out*}}
}

proc need {path} {
  if {![file exists $path]} {
    error "missing: $path"
  }
  return $path
}

# the libraries that sign-off timed a level with, at one corner
proc signoff_libs {run corner} {
  set channel [open [need $run/timing/func/$corner/sta.tcl]]
  set text [read $channel]
  close $channel
  if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> found]} {
    error "no library list in $run/timing/func/$corner/sta.tcl"
  }
  return $found
}

# each mode and corner in a session of its own, as sign-off times them
if {![info exists ::env(FLAT_MODE)]} {
  file mkdir $out
  set rows {}
  set pin_rows {}
  set faults {}
  # FLAT_LOGS=reuse judges the logs of an earlier run again, as with another budget file
  set reuse [expr {[info exists ::env(FLAT_LOGS)] && $::env(FLAT_LOGS) eq "reuse"}]
  foreach {mode sdc} $modes {
    foreach corner $corners {
      set log $out/$mode.$corner.log
      if {$reuse} {
        need $log
      } elseif {[catch {exec env FLAT_MODE=$mode FLAT_SDC=$sdc FLAT_CORNER=$corner \
          sta -no_splash -exit $script > $log 2>@1} message]} {
        lappend faults "$mode $corner: the session failed, see $log"
        continue
      }
      set channel [open $log]
      set seen 0
      set annotated 0
      foreach line [split [read $channel] \n] {
        if {[regexp {^flat-annotation (\d+)$} $line -> loaded]} {
          set annotated 1
          if {$loaded} {
            lappend faults "$mode $corner: $loaded loaded nets without parasitics"
          }
          continue
        }
        if {[string match "flat-pin\t*" $line]} {
          # flat-pin MODE CORNER INSTANCE GROUP PORT PIN TIME
          set fields [lrange [split $line \t] 1 end]
          if {[llength $fields] != 7} {
            lappend faults "$mode $corner: unparsed line: $line"
          } elseif {[lindex $fields 6] eq "untimed"} {
            lappend faults "$mode $corner [lindex $fields 2] [lindex $fields 3]: no time at [lindex $fields 5]"
          } elseif {![string is double -strict [lindex $fields 6]]} {
            lappend faults "$mode $corner: unparsed line: $line"
          } else {
            lappend pin_rows $fields
          }
          continue
        }
        if {![string match "flat *" $line]} {
          continue
        }
        # flat MODE CORNER INSTANCE GROUP SIDE SLACK ARRIVAL REQUIRED MEAN
        set fields [split [string range $line 5 end] \t]
        if {[llength $fields] != 9 || ![string is double -strict [lindex $fields 8]]} {
          lappend faults "$mode $corner: unparsed line: $line"
          continue
        }
        incr seen

        # Scan ports carry no path while the scan enable is held low.
        if {[lindex $fields 5] eq "untimed"} {
          if {!($mode eq "func" && [string match "scan *" [lindex $fields 3]])} {
            lappend faults "$mode $corner [lindex $fields 2] [lindex $fields 3]: no [lindex $fields 4] path"
          }
          continue
        }
        if {![string is double -strict [lindex $fields 5]]} {
          lappend faults "$mode $corner: unparsed line: $line"
          continue
        }
        lappend rows $fields
      }
      close $channel
      if {!$annotated} {
        lappend faults "$mode $corner: no count of unannotated nets"
      }
      if {$seen != [llength $parts] * [dict size $groups] * 2} {
        lappend faults "$mode $corner: $seen figures, [expr {[llength $parts] * [dict size $groups] * 2}] wanted"
      }
    }
  }

  # The loads and transitions that the top presents at each copy's pins, from the top alone
  # with the partition's views: the load beyond an output pin (wire and load pins, without the
  # view's own pin) and the transition at an input pin, largest at SS and least at FF.
  set port_rows {}
  foreach corner $corners {
    set log $out/ports.$corner.log
    if {$reuse} {
      need $log
    } elseif {[catch {exec env FLAT_MODE=ports FLAT_CORNER=$corner sta -no_splash -exit $script > $log 2>@1}]} {
      lappend faults "ports $corner: the session failed, see $log"
      continue
    }
    set channel [open $log]
    set found [dict create]
    foreach line [split [read $channel] \n] {
      if {![string match "flat-port\t*" $line]} {
        continue
      }
      # flat-port CORNER INSTANCE GROUP PORT QUANTITY VALUE
      set fields [lrange [split $line \t] 1 end]
      if {[llength $fields] != 6 || ![dict exists $groups [lindex $fields 2]] || ![string is double -strict [lindex $fields 5]]} {
        lappend faults "ports $corner: unparsed line: $line"
        continue
      }
      lappend port_rows $fields
      dict set found [lindex $fields 1] [lindex $fields 2] 1
    }
    close $channel
    foreach part $parts {
      dict for {group entry} $groups {
        if {![string match "scan *" $group] && ![dict exists $found $part $group]} {
          lappend faults "ports $corner $part $group: no load or transition"
        }
      }
    }
  }
  set csv [open $out/flat_ports.csv w]
  puts $csv "corner,instance,group,port,quantity,value"
  foreach row $port_rows {
    puts $csv [join $row ,]
  }
  close $csv

  # worst slack per group, instance, mode and corner; setup at SS and hold at both
  set table [open $out/flat_timing.txt w]
  puts $table [format "%-6s %-3s %-8s %-14s %10s %10s" mode pvt instance group setup_ps hold_ps]
  set slacks [dict create]
  foreach row $rows {
    lassign $row mode corner part group side slack
    dict set slacks [list $mode $corner $part $group] $side $slack
    if {$slack < 0 && ($side eq "hold" || $corner eq "SS")} {
      lappend faults "$mode $corner $part $group: $side slack $slack ps"
    }
  }
  dict for {key sides} $slacks {
    set figures [lmap side {setup hold} {
      expr {[dict exists $sides $side] ? [format %.1f [dict get $sides $side]] : "untimed"}
    }]
    puts $table [format "%-6s %-3s %-8s %-14s %10s %10s" {*}$key {*}$figures]
  }

  # the cycle that an output budget is taken from, as the partition's constraints give it
  set channel [open [need constraints/xbar_part.sdc]]
  set text [read $channel]
  close $channel
  if {![regexp {\nset period (\d+)\n} $text -> period] || ![regexp {set_clock_uncertainty -setup (\d+) } $text -> uncertainty]} {
    error "no period or setup uncertainty in constraints/xbar_part.sdc"
  }
  set usable [expr {$period - $uncertainty}]

  # The top's side of each group at each copy is taken over all of the group's pins, not only
  # the worst path's, because one budget has to hold them all. Setup at SS takes the latest
  # arrival at an input or the earliest required time at an output, and hold at FF the earliest
  # arrival or the latest hold requirement, all from the copy's mean.
  set sides [dict create]
  set csv [open $out/flat_pins.csv w]
  puts $csv "corner,instance,group,port,pin,time_ps"
  foreach row $pin_rows {
    lassign $row mode corner part group port pin time
    puts $csv [join [list $corner $part $group $port $pin $time] ,]
    if {$mode ne "func" || ![dict exists $groups $group]} {
      continue
    }
    set kind [lindex [dict get $groups $group] 0]
    if {$corner eq "SS"} {
      set side setup
      set value [expr {$kind eq "input" ? $time : $usable - $time}]
    } else {
      set side hold
      set value [expr {$kind eq "input" ? $time : -$time}]
    }
    set key [list $part $group $side]
    if {![dict exists $sides $key] || ($side eq "setup" ? $value > [lindex [dict get $sides $key] 0] : $value < [lindex [dict get $sides $key] 0])} {
      dict set sides $key [list $value $port]
    }
  }
  close $csv

  # per group and copy, for the margin report
  set csv [open $out/flat_groups.csv w]
  puts $csv "group,instance,top_setup_ps,setup_port,top_hold_ps,hold_port,flat_setup_slack_ps,flat_hold_slack_ps"
  dict for {group entry} $groups {
    if {[string match "scan *" $group]} {
      continue
    }
    foreach part $parts {
      set figures {}
      foreach side {setup hold} {
        if {![dict exists $sides [list $part $group $side]]} {
          lappend faults "$part $group: no $side time over the group's pins"
          set figures {}
          break
        }
        lassign [dict get $sides [list $part $group $side]] value port
        lappend figures [format %.1f $value] $port
      }
      set slack_key [list func SS $part $group]
      set hold_key [list func FF $part $group]
      if {![llength $figures] || ![dict exists $slacks $slack_key setup] || ![dict exists $slacks $hold_key hold]} {
        lappend faults "$part $group: no functional figures"
        continue
      }
      puts $csv [join [list $group $part {*}$figures [format %.1f [dict get $slacks $slack_key setup]] \
        [format %.1f [dict get $slacks $hold_key hold]]] ,]
    }
  }
  close $csv

  # For the rebudget: the worst instance's setup figures at SS and the most
  # demanding hold figure at FF, in the functional mode, for the worst path and
  # over all pins. The scan ports keep their share of the shift period and are
  # not rebudgeted.
  set csv [open $out/flat_budgets.csv w]
  puts $csv "group,setup_arrival_ps,setup_required_ps,hold_arrival_ps,setup_slack_ps,hold_slack_ps,setup_instance,hold_instance,top_setup_ps,top_setup_instance,top_hold_ps,top_hold_instance"
  dict for {group entry} $groups {
    if {[string match "scan *" $group]} {
      continue
    }
    set kind [lindex $entry 0]
    set setup {}
    set hold {}
    foreach row $rows {
      lassign $row mode corner part name side slack arrival required mean
      if {$mode ne "func" || $name ne $group} {
        continue
      }
      if {$side eq "setup" && $corner eq "SS" && ($setup eq "" || $slack < [lindex $setup 0])} {
        set setup [list $slack [expr {$arrival - $mean}] [expr {$required - $mean}] $part]
      }
      # the earliest arrival at an input, the latest hold requirement at an output
      if {$side eq "hold" && $corner eq "FF"} {
        set time [expr {$kind eq "input" ? $arrival - $mean : $required - $mean}]
        if {$hold eq "" || ($kind eq "input" ? $time < [lindex $hold 1] : $time > [lindex $hold 1])} {
          set hold [list $slack $time $part]
        }
      }
    }
    set top_setup {}
    set top_hold {}
    foreach part $parts {
      if {[dict exists $sides [list $part $group setup]]} {
        set value [lindex [dict get $sides [list $part $group setup]] 0]
        if {$top_setup eq "" || $value > [lindex $top_setup 0]} {
          set top_setup [list $value $part]
        }
      }
      if {[dict exists $sides [list $part $group hold]]} {
        set value [lindex [dict get $sides [list $part $group hold]] 0]
        if {$top_hold eq "" || $value < [lindex $top_hold 0]} {
          set top_hold [list $value $part]
        }
      }
    }
    if {$setup eq "" || $hold eq "" || $top_setup eq "" || $top_hold eq ""} {
      lappend faults "$group: no functional figures"
      continue
    }
    puts $csv [format "%s,%.1f,%.1f,%.1f,%.1f,%.1f,%s,%s,%.1f,%s,%.1f,%s" $group [lindex $setup 1] [lindex $setup 2] \
      [lindex $hold 1] [lindex $setup 0] [lindex $hold 0] [lindex $setup 3] [lindex $hold 2] \
      {*}$top_setup {*}$top_hold]
  }
  close $csv

  # The budget of a port is the last constraint in the file that names it, as the timer reads
  # it, so a file written for other groups is read port by port. Every port of a group must
  # have the same budget.
  set budget_file [expr {[info exists ::env(FLAT_BUDGETS)] ? $::env(FLAT_BUDGETS) : "constraints/xbar_part_budgets.sdc"}]
  set channel [open [need $budget_file]]
  set constraints {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_(input|output)_delay \S+ -(max|min) (-?[\d.]+) \[get_ports \{([^\}]*)\}\]} $line -> direction bound value patterns]} {
      lappend constraints [list $direction $bound $value $patterns]
    }
  }
  close $channel
  set budgets [dict create]
  dict for {group entry} $groups {
    lassign $entry kind ports
    foreach bound {max min} {
      set found {}
      foreach port $ports {
        set name [string map {* {[0]}} $port]
        set value {}
        foreach constraint $constraints {
          lassign $constraint direction constraint_bound constraint_value patterns
          if {$direction eq $kind && $constraint_bound eq $bound} {
            foreach pattern $patterns {
              if {[string match $pattern $name]} {
                set value $constraint_value
              }
            }
          }
        }
        lappend found $value
      }
      if {[llength [lsort -unique $found]] == 1 && [lindex $found 0] ne ""} {
        dict set budgets $group $bound [lindex $found 0]
      } elseif {[llength [lsort -unique $found]] > 1} {
        lappend faults "$group: its ports have different $bound budgets in $budget_file ([join $found {, }])"
      }
    }
  }

  # The top's side of each group must fit the partition budget in force, at every copy: a
  # positive path slack alone can hide a partition that is left short.
  set margins [open $out/flat_margins.txt w]
  puts $margins [format "%-8s %-14s %10s %10s %10s %10s" instance group budget_max top_max budget_min top_min]
  dict for {group entry} $groups {
    if {[string match "scan *" $group]} {
      continue
    }
    if {![dict exists $budgets $group max] || ![dict exists $budgets $group min]} {
      lappend faults "$group: no budget in $budget_file"
      continue
    }
    foreach part $parts {
      if {![dict exists $sides [list $part $group setup]] || ![dict exists $sides [list $part $group hold]]} {
        lappend faults "$part $group: no functional figures for the budget check"
        continue
      }
      set setup [lindex [dict get $sides [list $part $group setup]] 0]
      set hold [lindex [dict get $sides [list $part $group hold]] 0]
      set max [dict get $budgets $group max]
      set min [dict get $budgets $group min]
      puts $margins [format "%-8s %-14s %10.1f %10.1f %10.1f %10.1f" $part $group $max $setup $min $hold]
      if {$setup > $max} {
        lappend faults [format "%s %s: the top takes %.1f ps of a %s ps budget" $part $group $setup $max]
      }
      if {$hold < $min} {
        lappend faults [format "%s %s: the top's earliest is %.1f ps, under a %s ps hold budget" $part $group $hold $min]
      }
    }
  }
  close $margins

  foreach fault $faults {
    puts $table "FAIL $fault"
    puts "FAIL $fault"
  }
  puts $table [expr {[llength $faults] ? "flat timing: FAIL, [llength $faults] faults" : "flat timing: PASS"}]
  close $table
  puts "flat timing: [expr {[llength $faults] ? "FAIL" : "PASS"}], table in $out/flat_timing.txt"
  exit [expr {[llength $faults] ? 1 : 0}]
}

# one session: the top alone at a corner, for the loads and transitions at the copies' pins
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode eq "ports"} {
  foreach lib [signoff_libs $top_run $corner] {
    read_liberty [need $lib]
  }
  read_verilog [need $top_run/layout/final.v]
  link_design xbar_plane
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER [need $top_run/parasitics/$corner.spef]] 1]
  read_spef $top_run/parasitics/$corner.spef
  sta::set_path_divider /
  set ::clock_tree_built 1
  read_sdc constraints/xbar_plane.sdc
  set_propagated_clock [all_clocks]

  # a figure or a range of two, in the report's order
  proc bounds {text} {
    if {![regexp {^(-?[\d.]+)(?:-(-?[\d.]+))?$} $text -> low high]} {
      error "unparsed capacitance: $text"
    }
    list $low [expr {$high eq "" ? $low : $high}]
  }
  set side [expr {$corner eq "SS" ? 1 : 0}]
  foreach part $parts {
    dict for {group entry} $groups {
      lassign $entry kind ports
      if {[string match "scan *" $group]} {
        continue
      }
      foreach pin [get_pins [lmap port $ports {string cat $part/ $port}]] {
        set name [string range [get_full_name $pin] [string length $part/] end]
        if {$kind eq "input"} {
          set slews [lmap edge {rise fall} {get_property $pin slew_[expr {$side ? "max" : "min"}]_$edge}]
          set value [tcl::mathfunc::[expr {$side ? "max" : "min"}] {*}$slews]
          puts [format "flat-port\t%s\t%s\t%s\t%s\ttransition_ps\t%.2f" $corner $part $group $name $value]
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
          puts [format "flat-port\t%s\t%s\t%s\t%s\tload_ff\tunconnected" $corner $part $group $name]
          continue
        }
        with_output_to_variable text [list report_net -digits 4 [get_full_name $net]]
        set own [regexp -inline -line "^\\s+[string map {[ \\[ ] \\]} [get_full_name $pin]] output \\(\\S+\\) (\\S+)" $text]
        if {![regexp -line {^\s*Total capacitance: (\S+)$} $text -> total] || [llength $own] != 2} {
          error "$part $name: no total or pin capacitance in the net report"
        }
        set value [expr {[lindex [bounds $total] $side] - [lindex [bounds [lindex $own 1]] $side]}]
        puts [format "flat-port\t%s\t%s\t%s\t%s\tload_ff\t%.3f" $corner $part $group $name $value]
      }
    }
  }
  exit
}

# one session: a mode at a corner

# the cells of both levels, the partition's view left out
set libs [dict create]
foreach run [list $top_run $part_run] {
  foreach lib [signoff_libs $run $corner] {
    if {![string match *xbar_part* [file tail $lib]] && ![dict exists $libs [file tail $lib]]} {
      dict set libs [file tail $lib] $lib
    }
  }
}
foreach lib [dict values $libs] {
  read_liberty [need $lib]
}
read_verilog [need $part_run/layout/final.v]
read_verilog [need $top_run/layout/final.v]
link_design xbar_plane

# parasitics of the top, and of the partition under each copy
proc spef {file args} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER [need $file]] 1]
  read_spef {*}$args $file
  sta::set_path_divider /
}
spef $top_run/parasitics/$corner.spef
foreach part $parts {
  spef $part_run/parasitics/$corner.spef -path $part
}

# Drivers without parasitics count only where their net has a load.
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
puts "flat-annotation $loaded"

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# The partition's SRAMs have a typical view only, and the partition's own
# constraints derate them. The top's constraints cover only its tables.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# mean clock arrival of each copy's registers, as the budgets count it
# The SRAMs are left out, as sign-off leaves them out of the partition's own mean.
proc register_mean {part} {
  set total 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies {fakeregfile_64x64 fakeram7_256x32}] clk] {
    if {[string match $part/* [get_full_name $pin]]} {
      set total [expr {$total + [lindex [dict values $corners] 0] * 1e12}]
      incr count
    }
  }
  if {!$count} {
    error "no clocked register in $part"
  }
  expr {$total / $count}
}

# the point where the path crosses into the copy, or leaves it
proc crossing {path part kind} {
  set points [get_property $path points]
  set found {}
  set inside_before 0
  foreach point $points {
    set inside [string match $part/* [get_full_name [get_property $point pin]]]
    if {$kind eq "input" && $inside} {
      return $point
    }
    if {$kind eq "output" && $inside} {
      set found $point
    }
    if {$kind eq "output" && !$inside && $found ne ""} {
      return $found
    }
  }
  return $found
}

# The loads of an input port inside a copy, or the driver of an output port, with the latest
# arrival or earliest required time of the clk data at SS and the opposite at FF.
proc boundary_times {port kind} {
  set direction [expr {$kind eq "input" ? "input" : "output"}]
  set report [expr {$kind eq "input" ? "report_arrival" : "report_required"}]
  set found {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $port] -filter "direction == $direction"] {
    with_output_to_variable text [list $report -digits 3 $pin]
    set times {}
    foreach {-> rise_early rise_late fall_early fall_late} [regexp -all -inline {\(clk [\^v]\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
      foreach value [expr {$::corner eq "SS" ? [list $rise_late $fall_late] : [list $rise_early $fall_early]}] {
        if {[string is double -strict $value]} {
          lappend times $value
        }
      }
    }
    lappend found [get_full_name $pin] $times
  }
  return $found
}

foreach part $parts {
  set mean [register_mean $part]
  dict for {group entry} $groups {
    lassign $entry kind ports
    set pins [get_pins [lmap port $ports {string cat $part/ $port}]]
    foreach side {setup hold} delay {max min} {
      set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        puts [format "flat %s\t%s\t%s\t%s\t%s\tuntimed\t0\t0\t%.2f" $mode $corner $part $group $side $mean]
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set point [crossing $path $part $kind]
      if {$point eq ""} {
        error "$part $group: the worst $side path does not cross the boundary"
      }
      set arrival [get_property $point arrival]
      set required [expr {$side eq "setup" ? $arrival + $slack : $arrival - $slack}]
      puts [format "flat %s\t%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f" $mode $corner $part $group $side \
        $slack $arrival $required $mean]
    }

    # every pin of the group, in the functional mode
    if {$mode ne "func" || [string match "scan *" $group]} {
      continue
    }
    set late [expr {($kind eq "input") == ($corner eq "SS")}]
    foreach port [get_pins [lmap port $ports {string cat $part/ $port}]] {
      set times_at [boundary_times [get_full_name $port] $kind]
      set name [string range [get_full_name $port] [string length $part/] end]
      if {![llength $times_at]} {
        puts [format "flat-pin\t%s\t%s\t%s\t%s\t%s\t%s\tuntimed" $mode $corner $part $group $name [get_full_name $port]]
      }
      foreach {pin times} $times_at {
        if {![llength $times]} {
          puts [format "flat-pin\t%s\t%s\t%s\t%s\t%s\t%s\tuntimed" $mode $corner $part $group $name $pin]
          continue
        }
        set time [tcl::mathfunc::[expr {$late ? "max" : "min"}] {*}$times]
        puts [format "flat-pin\t%s\t%s\t%s\t%s\t%s\t%s\t%.2f" $mode $corner $part $group $name $pin [expr {$time - $mean}]]
      }
    }
  }
}
