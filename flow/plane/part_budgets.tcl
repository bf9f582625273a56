# Repair only, never sign-off: each copy's pins are held to the top's share of every partition
# budget, because the views carry the partition's own timing and not the budget.
if {![info exists part_budget_file]} {
  set part_budget_file constraints/xbar_part_budgets.sdc
}
if {![info exists part_budget_setup_margin]} {
  set part_budget_setup_margin 15
}
if {![info exists part_budget_hold_margin]} {
  set part_budget_hold_margin 10
}

# clock tree path inside a copy, from the min and max tables of its view, by clock pin slew
proc part_budget_insertion {lib slew} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set total 0.0
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template values]} {
      error "$lib gives no ${side}_clock_tree_path"
    }
    set values [split $values ,]
    set slews {0}
    if {$template ne "scalar"} {
      set pattern [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
      if {![regexp $pattern $text -> slews]} {
        error "$lib has no template $template"
      }
      set slews [split $slews ,]
    }
    set value [lindex $values 0]
    for {set i 1} {$i < [llength $slews] && $slew > [lindex $slews [expr {$i - 1}]]} {incr i} {
      set low [lindex $slews [expr {$i - 1}]]
      set high [lindex $slews $i]
      set a [lindex $values [expr {$i - 1}]]
      set b [lindex $values $i]
      set value [expr {$a + ($b - $a) * ($slew - $low) / ($high - $low)}]
    }
    set total [expr {$total + $value}]
  }
  expr {$total / 2}
}

# clock arrival at a pin, early and late, at one corner
proc part_budget_arrival {corner pin} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  list $early $late
}

# The outputs of a copy start the top's paths at an input delay, and one delay cannot follow the
# copy's insertion at both corners. It is therefore counted from the clock pin of a top register
# that the copy's outputs reach, the one whose arrival keeps closest to the copy's mean at the
# slow corner once matched at the fast one, so that hold at the slow corner is not overstated.
proc part_budget_reference {part slow fast} {
  set outputs [get_pins -quiet $part/* -filter "direction == output"]
  set best {}
  set clocks {}
  foreach path [find_timing_paths -through $outputs -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
    set clock [get_pins -quiet [get_full_name [get_cells -of_objects [get_property $path endpoint]]]/CLK]
    if {[llength $clock]} {
      dict set clocks [get_full_name $clock] $clock
    }
  }
  dict for {name clock} $clocks {
    set early_fast [lindex [part_budget_arrival fast $clock] 0]
    set early_slow [lindex [part_budget_arrival slow $clock] 0]
    set error [expr {abs(($slow - $early_slow) - ($fast - $early_fast))}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $clock]
    }
  }
  if {$best eq ""} {
    error "no register reached from the outputs of $part"
  }
  lindex $best 1
}

# in a proc, so that the variables of the script that sources this file are left alone
proc part_budget_constrain {} {
  global part_budget_file part_budget_setup_margin part_budget_hold_margin

  # budgets per port pattern list
  set channel [open $part_budget_file]
  set budgets {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_(input|output)_delay \S+ -(max|min) (-?[\d.]+) \[get_ports \{([^\}]*)\}\]$} $line -> way bound value ports]} {
      dict set budgets $ports way $way
      dict set budgets $ports $bound $value
    }
  }
  close $channel
  if {![dict size $budgets]} {
    error "no port budgets in $part_budget_file"
  }

  # clock of the budgets
  set period [get_property [get_clocks clk] period]
  set channel [open $::env(PLANE_SDC)]
  set text [read $channel]
  close $channel
  if {![regexp {set_clock_uncertainty -setup (\S+) \[get_clocks clk\]} $text -> setup_uncertainty]
      || ![regexp {set_clock_uncertainty -hold (\S+) \[get_clocks clk\]} $text -> hold_uncertainty]} {
    error "no setup and hold uncertainty of clk in $::env(PLANE_SDC)"
  }

  # each copy's mean register clock arrival at each corner, from its clock pin and its view
  set means [dict create]
  foreach corner {slow fast} side {max min} {
    foreach part [lsort [get_cells u_part*]] {
      set pin [get_pins [get_full_name $part]/clk]
      lassign [part_budget_arrival $corner $pin] early late
      set inside [part_budget_insertion $::part_views/xbar_part_$corner.lib [get_property $pin slew_${side}_rise]]
      dict set means [get_full_name $part] $corner [expr {($early + $late) / 2 + $inside}]
    }
  }

  # An input of a copy ends the top's paths at an output delay, which takes the place of the
  # view's checks there, and an output starts them at an input delay beside the view's own arcs.
  # Each delay is set so that the slack is the top's margin as flat timing reports it, less the
  # margin kept.
  set count 0
  dict for {part corners} $means {
    set mean_slow [dict get $corners slow]
    set mean_fast [dict get $corners fast]
    set reference [part_budget_reference $part $mean_slow $mean_fast]
    set late_slow [lindex [part_budget_arrival slow $reference] 1]
    set early_fast [lindex [part_budget_arrival fast $reference] 0]
    dict for {ports budget} $budgets {
      set pins [get_pins [lmap port $ports {string cat $part/ $port}]]
      set max [dict get $budget max]
      set min [dict get $budget min]
      if {[dict get $budget way] eq "input"} {
        set late [expr {$period - $setup_uncertainty - ($mean_slow + $max - $part_budget_setup_margin)}]
        set early [expr {$hold_uncertainty - ($mean_fast + $min + $part_budget_hold_margin)}]
        set_output_delay -clock clk -max $late $pins
        set_output_delay -clock clk -min $early $pins
      } else {
        set late [expr {$mean_slow - $late_slow + $period - $setup_uncertainty - $max + $part_budget_setup_margin}]
        set early [expr {$mean_fast - $early_fast - $min - $part_budget_hold_margin}]
        set_input_delay -clock clk -reference_pin $reference -max $late $pins
        set_input_delay -clock clk -reference_pin $reference -min $early $pins
      }
      incr count [llength $pins]
    }
    puts [format "%s: mean clock arrival %.1f ps slow, %.1f ps fast, outputs counted from %s" $part $mean_slow $mean_fast \
      [get_full_name $reference]]
  }
  puts "partition budgets set on $count copy pins, $part_budget_setup_margin ps of setup and $part_budget_hold_margin ps of hold kept"
}

part_budget_constrain
