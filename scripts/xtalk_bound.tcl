set settings [file normalize $::env(XTALK_SETTINGS)]

proc need {path} {
  if {![file exists $path]} {
    error "missing: $path"
  }
  return $path
}

proc bare {name} {
  string map {\\ {}} $name
}

proc report_line {args} {
  puts [join $args \t]
}

# drivers of the reset ports' nets up to the first sequential cell
proc reset_drivers {ports} {
  set queue {}
  foreach name $ports {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL"} {
      lappend queue $pin
    }
  }
  set found [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    if {[dict exists $found $pin]} {
      continue
    }
    dict set found $pin 1
    set net [net_of $pin]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    foreach load [sta::net_load_pins $net] {
      set instance [$load instance]
      if {[$instance liberty_cell] eq "NULL"} {
        continue
      }
      set outputs {}
      set sequential 0
      set iterator [$instance pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_driver]} {
          lappend outputs $other
        }
        if {[get_property $other is_register_clock]} {
          set sequential 1
        }
      }
      $iterator finish
      if {!$sequential} {
        lappend queue {*}$outputs
      }
    }
  }
  dict keys $found
}

proc read_parasitics {reads} {
  foreach entry $reads {
    set file [need [lindex $entry end]]
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
    read_spef {*}$entry
    sta::set_path_divider /
    report_line xtalk-read {*}$entry
  }
}

proc dump_pin {pin scene} {
  set name [bare [get_full_name $pin]]
  if {[$pin is_driver]} {
    set slews "[get_property $pin slew_max_rise]\t[get_property $pin slew_max_fall]"
    append slews "\t[get_property $pin slew_min_rise]\t[get_property $pin slew_min_fall]"
    sta::report_line "driver\t$name\t[sta::is_clock $pin]\t$slews"
    sta::report_arrival_wrt_clks $pin $scene 0 3
  }
  if {[$pin is_load]} {
    sta::report_line "load\t$name"
    sta::report_required_wrt_clks $pin $scene 0 3
    sta::report_line "reached"
    sta::report_arrival_wrt_clks $pin $scene 0 3
  }
}

# the sign-off libraries repeat 1212 for every cell with an output-side timing group
suppress_msg 1212

if {[catch {
  source [need $settings]

  # design
  foreach lib $libs {
    read_liberty [need $lib]
  }
  foreach netlist $netlists {
    read_verilog [need $netlist]
  }
  link_design $top

  # parasitics
  # Each entry holds the arguments of one read, so the record shows how the timer was loaded.
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_crpr_enabled 1
  read_parasitics $reads

  # A read with -min or -max but no name starts a new set of parasitics each time and drops
  # the one before, so the bound reads into named sets, which a scene then takes.
  set names {}
  foreach entry $reads {
    set at [lsearch -exact $entry -name]
    if {$at >= 0 && [lindex $entry $at+1] ni $names} {
      lappend names [lindex $entry $at+1]
    }
  }
  if {[llength $names]} {
    if {[lsort $names] ne {early late}} {
      error "named reads must be early and late, not $names"
    }
    define_scene xtalk -mode [sta::cmd_mode_name] -liberty $libs -spef_min early -spef_max late
  }

  # constraints, as sign-off reads them
  set ::clock_tree_built 1
  foreach {name value} $variables {
    set ::$name $value
    set ::env($name) $value
  }
  cd $root
  foreach sdc $sdcs {
    read_sdc [need $sdc]
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # A port load set after the parasitics were read leaves its net with wrong wire loads in the
  # scene, so the parasitics are read again after the constraints, as sign-off reads them.
  read_parasitics $reads

  # The partition's SRAMs have a typical view only, and the top's constraints derate only its tables.
  if {$sram_derates} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
  }

  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "cannot read report_parasitic_annotation"
  }
  report_line xtalk-unannotated $unannotated

  # path groups
  # The partition has no path from an input to an output, so a path that touches a copy starts
  # or ends in it. Paths of the top are checked below for a pass through a copy.
  set leaves [dict create]
  foreach instance [sta::network_leaf_instances] {
    set name [bare [get_full_name $instance]]
    set owner top
    foreach copy $copies {
      if {[string match $copy/* $name]} {
        set owner $copy
      }
    }
    dict lappend leaves $owner $instance
  }
  if {[llength $copies]} {
    set groups [concat $copies top]
  } else {
    set groups all
  }

  # A search frees the path ends of the one before, so each end is read out at once.
  proc search {args} {
    lmap end [find_timing_paths {*}$args] {
      list [get_property $end slack] [end_figures $end] [path_nets $end]
    }
  }

  # The path in full, clocks and pessimism removal included, for the split of the loss. The
  # report goes straight to the log, which a redirect does not catch.
  sta::set_report_path_format json
  proc report_end {end} {
    set serial [incr ::reported]
    report_line xtalk-json $serial
    sta::report_path_ends [list $end]
    report_line xtalk-json-end
    return $serial
  }

  proc group_ends {group delay count} {
    upvar #0 leaves leaves
    set options [list -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    if {$group eq "all"} {
      set found [search {*}$options]
    } elseif {$group eq "top"} {
      set starts [concat [dict get $leaves top] [get_ports -quiet *]]
      set found [search -from $starts -to $starts {*}$options]
    } else {
      set found [concat [search -from [dict get $leaves $group] {*}$options] \
        [search -to [dict get $leaves $group] {*}$options]]
    }
    set ends [dict create]
    foreach record [lsort -real -index 0 $found] {
      set key [lindex $record 1 end]
      if {![dict exists $ends $key]} {
        dict set ends $key $record
      }
    }
    lrange [dict values $ends] 0 [expr {$count - 1}]
  }

  proc net_of {pin} {
    set net [$pin net]
    if {$net eq "NULL" && [$pin is_top_level_port]} {
      set net [get_nets -quiet [get_full_name $pin]]
    }
    return $net
  }

  # nets of a path, data and launch clock from its pins, capture clock from the target path
  proc path_nets {end} {
    set start [bare [get_full_name [get_property $end startpoint]]]
    set nets {}
    set kind data
    foreach pin [[$end path] pins] {
      set net [net_of $pin]
      if {$net ne "NULL" && $net ne ""} {
        dict set nets [bare [get_full_name $net]] [list $kind $net]
      }
      if {[bare [get_full_name $pin]] eq $start} {
        set kind clock
      }
    }
    set capture [$end target_clk_path]
    if {$capture ne "NULL"} {
      foreach pin [$capture pins] {
        set net [net_of $pin]
        if {$net ne "NULL" && $net ne ""} {
          dict set nets [bare [get_full_name $net]] [list clock $net]
        }
      }
    }
    return $nets
  }

  proc end_figures {end} {
    list [format %.3f [get_property $end slack]] [report_end $end] \
      [bare [get_full_name [get_property $end startpoint]]] [bare [get_full_name [$end pin]]]
  }

  # worst slack and the worst endpoints of each group
  set checked [dict create]
  set reported 0
  foreach group $groups {
    foreach side $sides {
      set ends [group_ends $group [dict get {setup max hold min} $side] 10]
      if {![llength $ends]} {
        report_line xtalk-worst $group $side untimed
        continue
      }
      report_line xtalk-worst $group $side [lindex $ends 0 1 0]
      set rank 0
      foreach record $ends {
        lassign $record slack figures nets
        incr rank
        report_line xtalk-end $group $side $rank {*}$figures
        dict for {name entry} $nets {
          lassign $entry kind net
          report_line xtalk-path-net $group $side $rank $kind $name
          dict set checked $name $net
          if {$group eq "top" && [regexp {^(u_part\d+)/} $name -> copy] && $kind eq "data"} {
            report_line xtalk-fault "top $side path $rank passes through $copy"
          }
        }
      }
    }
  }

  # the bound's worst paths again, through the same first pin to the same end
  foreach {side start finish} $matches {
    set delay [dict get {setup max hold min} $side]
    set from [sta::find_pin $start]
    set to [sta::find_pin $finish]
    if {$from eq "NULL" || $to eq "NULL"} {
      report_line xtalk-match $side $start $finish missing
      continue
    }
    set found [find_timing_paths -through $from -to $to -path_delay $delay -group_path_count 1]
    if {![llength $found]} {
      report_line xtalk-match $side $start $finish untimed
      continue
    }
    report_line xtalk-match $side {*}[end_figures [lindex $found 0]]
  }

  # every endpoint below 0
  if {$below} {
    foreach side $sides {
      set delay [dict get {setup max hold min} $side]
      set count 0
      foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 \
          -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
        report_line xtalk-below $side [format %.3f [get_property $end slack]] \
          [bare [get_full_name [get_property $end startpoint]]] [bare [get_full_name [$end pin]]]
        incr count
      }
      report_line xtalk-below-count $side $count
    }
  }

  # arrivals at every driver and load and required times at every load, for the switching windows
  if {$dump ne ""} {
    with_output_to_variable units {report_units}
    if {![regexp {time\s+1ps} $units]} {
      error "the timer's time unit is not 1 ps"
    }
    set scene [sta::cmd_scene]
    sta::redirect_file_begin $dump
    foreach clock [all_clocks] {
      sta::report_line "clock\t[get_name $clock]\t[get_property $clock period]"
    }
    foreach pin [reset_drivers $reset_ports] {
      sta::report_line "reset\t[bare [get_full_name $pin]]"
    }
    set iterator [[sta::top_instance] pin_iterator]
    while {[$iterator has_next]} {
      dump_pin [$iterator next] $scene
    }
    $iterator finish
    foreach instance [sta::network_leaf_instances] {
      set iterator [$instance pin_iterator]
      while {[$iterator has_next]} {
        dump_pin [$iterator next] $scene
      }
      $iterator finish
    }
    sta::report_line "end"
    sta::redirect_file_end
    report_line xtalk-dump $dump
  }

  # what the timer holds for every checked net, with the net segments that make up its wire
  set scene [sta::cmd_scene]
  dict for {name net} $checked {
    set segments {}
    foreach pin [sta::net_connected_pins_sorted $net] {
      set other [$pin net]
      if {$other ne "NULL" && $other ne ""} {
        dict set segments [bare [get_full_name $other]] 1
      }
    }
    dict set segments $name 1
    set early [expr {[$net wire_capacitance $scene min] * 1e15}]
    set late [expr {[$net wire_capacitance $scene max] * 1e15}]
    report_line xtalk-net $name [format %.6f $early] [format %.6f $late] {*}[dict keys $segments]
  }

  report_line xtalk-done
} message]} {
  catch {sta::redirect_file_end}
  report_line xtalk-error [string map {\n { } \t { }} $message]
  puts $::errorInfo
  exit 1
}
