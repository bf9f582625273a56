set merged $::env(MERGED_DIR)
set parts {}

proc table {file} {
  set channel [open $file]
  set rows [lrange [split [string trim [read $channel]] \n] 1 end]
  close $channel
  lmap row $rows {split $row \t}
}

# the project's accepted misses of one check, printed as they are read
proc known_misses {check} {
  set file $::env(MERGED_MISSES)
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne "check\titem\tfigure\tcause"} {
    error "no header in $file"
  }
  set accepted [dict create]
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 2]]} {
      error "unparsed line in $file: $line"
    }
    lassign $fields name item figure cause
    if {$name eq $check} {
      puts "known miss: $check $item $figure ($cause)"
      dict set accepted $item $figure
    }
  }
  if {![dict size $accepted]} {
    puts "known misses of $check: none"
  }
  return $accepted
}

# A miss passes only where a known miss names its item with a figure no better
# than its own. Figures are worse when higher, or when lower with worse = lower.
proc judge {check misses {worse higher}} {
  set accepted [known_misses $check]
  set faults {}
  foreach {item figure} $misses {
    if {[dict exists $accepted $item]} {
      set limit [dict get $accepted $item]
      if {$worse eq "higher" ? $figure <= $limit : $figure >= $limit} {
        puts "known miss held: $check $item $figure"
        continue
      }
    }
    lappend faults "$check $item $figure"
  }
  return $faults
}

# the timer's reading of the result: a session of its own after the extraction
if {[info exists ::env(MERGED_CHECK)]} {
  # what a command prints, so that its warnings can be judged
  proc printed {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} {
      error $message
    }
    return $text
  }
  proc warnings {text} {
    lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}
  }

  set misses {}
  foreach lib $::env(MERGED_LIBS) {
    read_liberty $lib
  }
  read_verilog $merged/xbar_plane.v
  link_design xbar_plane
  foreach line [warnings [printed {read_spef $merged/xbar_plane.spef}]] {
    lappend misses "parasitics: [regsub {^\S+ \d+: \S+ line \d+, } $line {}]" 1
  }

  # Drivers without parasitics count only where their net has a load.
  set annotation [printed {report_parasitic_annotation -report_unannotated}]
  set unannotated unknown
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no count of unannotated drivers in the annotation report"
  }
  set loaded 0
  foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> name] && [llength [set pin [get_pins -quiet $name]]]} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr loaded
        lappend misses "no parasitics on the loaded net of $name" 1
      }
    }
  }
  puts "unannotated drivers: $unannotated, $loaded of them with a load"

  set ::clock_tree_built 1
  foreach line [warnings [printed {read_sdc $::env(MERGED_SDC)}]] {
    lappend misses "constraints: [regsub {^\S+ \d+: \S+ line \d+, } $line {}]" 1
  }

  # each joined port is a pin of its copy, on the net that the merge joined it with
  set ports 0
  foreach row [table $merged/boundary.tsv] {
    lassign $row copy port net
    set pin [get_pins -quiet $copy/$port]
    if {![llength $pin]} {
      lappend misses "no pin $copy/$port" 1
      continue
    }
    set found [get_full_name [get_nets -of_objects $pin]]
    if {[string map {\\ {}} $found] ne [string map {\\ {}} $net]} {
      lappend misses "$copy/$port is on $found, and the merge joined it with $net" 1
    }
    incr ports
  }
  puts "copy pins found: $ports"

  set faults [judge merged-reading $misses]
  foreach fault [lrange $faults 0 49] {
    puts "FAIL $fault"
  }
  if {[llength $faults] > 50} {
    puts "FAIL and [expr {[llength $faults] - 50}] more"
  }
  puts "merged reading: [expr {[llength $faults] ? "FAIL, [llength $faults] faults" : "PASS"}]"
  exit [expr {[llength $faults] ? 1 : 0}]
}

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $merged/xbar_plane.def
set block [ord::get_db_block]

# every copy's cells, nets and connections, against what the two layouts hold
set expected [dict create]
foreach row [table $merged/copies.tsv] {
  lassign $row copy x y cells nets connections joined
  dict set expected $copy [list $cells $nets $connections]
  if {$copy ne "top"} {
    lappend parts $copy
  }
}
set found [dict create]
foreach copy [dict keys $expected] {
  dict set found $copy {0 0 0}
}
proc owner {name} {
  if {[regexp {^(u_part\d+)/} $name -> copy] && $copy in $::parts} {
    return $copy
  }
  return top
}
foreach inst [$block getInsts] {
  dict update found [owner [$inst getName]] counts {
    lset counts 0 [expr {[lindex $counts 0] + 1}]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict update found [owner [$net getName]] counts {
    lset counts 1 [expr {[lindex $counts 1] + 1}]
  }
  foreach iterm [$net getITerms] {
    dict update found [owner [[$iterm getInst] getName]] counts {
      lset counts 2 [expr {[lindex $counts 2] + 1}]
    }
  }
}
set misses {}
dict for {copy counts} $expected {
  foreach what {cells nets connections} want $counts have [dict get $found $copy] {
    if {$want != $have} {
      puts "$copy: $have $what in the merged layout, $want in its own"
      lappend misses "$copy $what" [expr {abs($have - $want)}]
    }
  }
}
set faults [judge merged-counts $misses]
foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  error "the merged layout does not hold what the two layouts hold"
}

# The technology LEF gives the cuts no resistance. These are the values that
# sign-off's extraction sets.
set cuts {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# no coupling grounded, however small
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules -coupling_threshold 0
write_spef $merged/xbar_plane.spef

# report from the parasitics as written: net names, and which net each pin node is on
set channel [open $merged/xbar_plane.spef]
set names [dict create]
set ids {}
set scale 0
set net 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\*(\d+) (\S+)$} $line -> id name]} {
    dict set names $id $name
  } elseif {[regexp {^\*C_UNIT (\S+) (\S+)} $line -> value unit]} {
    set scale [expr {$value * [dict get {PF 1000.0 FF 1.0} $unit]}]
  } elseif {[regexp {^\*D_NET \*(\d+) } $line -> net]} {
    lappend ids $net
  } elseif {[regexp {^\*[IP] (\S+) } $line -> node]} {
    set pin_net($node) $net
  }
}
if {!$scale} {
  error "no capacitance unit in $merged/xbar_plane.spef"
}

# nets by side: a copy's own, the top's, and top nets joined at a copy's port
set joined_at [dict create]
foreach row [table $merged/boundary.tsv] {
  lassign $row copy port name
  dict lappend joined_at [string map {\\ {}} $name] $copy
}
set boundary_ids {}
foreach id $ids {
  set plain [string map {\\ {}} [dict get $names $id]]
  set side($id) [owner $plain]
  set meets($id) {}
  if {[dict exists $joined_at $plain]} {
    set meets($id) [dict get $joined_at $plain]
    lappend boundary_ids $id
  }
  set own($id) 0.0
}

# Every coupling is written under both of its nets. Each net's own total takes
# all of them, and a pair is counted once, under its lower net. Every net's
# pins must also be joined by its resistors, or a joined net has come apart.
proc root {node} {
  while {$::parent($node) ne $node} {
    set node $::parent($node)
  }
  return $node
}
seek $channel 0
set low 0.0
set high 0.0
set unresolved 0
set capacitors 0
set mirrored 0
set split {}
set section ""
while {[gets $channel line] >= 0} {
  if {[string index $line 0] eq "*"} {
    if {[regexp {^\*D_NET \*(\d+) } $line -> net]} {
      set pins {}
      array unset parent
      set section ""
    } elseif {[regexp {^\*[IP] (\S+) } $line -> node]} {
      lappend pins $node
      set parent($node) $node
    } elseif {[string trim $line] eq "*END"} {
      set pieces [llength [lsort -unique [lmap pin $pins {root $pin}]]]
      if {$pieces > 1} {
        lappend split [dict get $names $net] $pieces
      }
    } else {
      set section [string trim $line]
    }
    continue
  }
  if {[scan $line "%d %s %s %g" index one two value] != 4} {
    continue
  }
  if {$section eq "*RES"} {
    foreach node [list $one $two] {
      if {![info exists parent($node)]} {
        set parent($node) $node
      }
    }
    set one [root $one]
    set two [root $two]
    if {$one ne $two} {
      set parent($one) $two
    }
    continue
  }
  if {$section ne "*CAP"} {
    continue
  }
  set nodes {}
  foreach node [list $one $two] {
    if {[info exists pin_net($node)]} {
      lappend nodes $pin_net($node)
    } elseif {[regexp {^\*(\d+):\d+$} $node -> id] && [info exists side($id)]} {
      lappend nodes $id
    } else {
      incr unresolved
      break
    }
  }
  if {[llength $nodes] != 2} {
    continue
  }
  set other [expr {[lindex $nodes 0] == $net ? [lindex $nodes 1] : [lindex $nodes 0]}]
  if {$other == $net} {
    continue
  }
  set value [expr {$value * $scale}]
  set own($net) [expr {$own($net) + $value}]
  if {$net < $other} {
    set low [expr {$low + $value}]
    incr capacitors
    if {[info exists pair($net,$other)]} {
      set pair($net,$other) [expr {$pair($net,$other) + $value}]
    } else {
      set pair($net,$other) $value
    }
  } else {
    set high [expr {$high + $value}]
    incr mirrored
  }
}
close $channel
if {$unresolved} {
  error "$unresolved coupling nodes name no net of $merged/xbar_plane.spef"
}
if {$capacitors != $mirrored || abs($low - $high) > 1e-9 * max($low, 1.0)} {
  error [format "couplings are not written under both nets: %d of %.3f fF against %d of %.3f fF" \
    $capacitors $low $mirrored $high]
}
set faults [judge merged-nets $split]
if {[llength $faults]} {
  error "[llength $faults] nets have pins that their resistors do not join (net, pieces): [lrange $faults 0 4]"
}

# per copy: its own nets against top nets that do not meet it
foreach copy $parts {
  set across($copy) {}
  set across_total($copy) 0.0
}
set coupled 0
foreach key [array names pair] {
  set value $pair($key)
  if {$value <= 0} {
    continue
  }
  incr coupled
  lassign [split $key ,] one two
  foreach {inner outer} [list $one $two $two $one] {
    set copy $side($inner)
    if {$copy ne "top" && $side($outer) eq "top" && $copy ni $meets($outer)} {
      lappend across($copy) [list $value $outer $inner]
      set across_total($copy) [expr {$across_total($copy) + $value}]
    }
  }
}

set cells [lmap copy [concat top $parts] {lindex [dict get $found $copy] 0}]
set nets [lmap copy [concat top $parts] {lindex [dict get $found $copy] 1}]
set report [open $merged/report.txt w]
puts $report "merged layout of xbar_plane with [llength $parts] copies of xbar_part"
puts $report [format "cells: %d (top %d, %s)" [tcl::mathop::+ {*}$cells] [lindex $cells 0] \
  [join [lmap copy $parts count [lrange $cells 1 end] {string cat "$copy $count"}] ", "]]
puts $report [format "signal nets: %d (top %d, of which %d are joined at a copy's port; %s)" \
  [tcl::mathop::+ {*}$nets] [lindex $nets 0] [dict size $joined_at] \
  [join [lmap copy $parts count [lrange $nets 1 end] {string cat "$copy $count"}] ", "]]
puts $report "nets with parasitics: [llength $ids], without: [expr {[tcl::mathop::+ {*}$nets] - [llength $ids]}]"
puts $report [format "coupled pairs: %d, in %d coupling capacitors, %.1f fF in all" $coupled $capacitors $low]
puts $report ""
puts $report "coupling of each copy's own nets with the top nets that do not meet that copy"
puts $report [format "%-8s %10s %8s" copy total_fF pairs]
foreach copy $parts {
  puts $report [format "%-8s %10.2f %8d" $copy $across_total($copy) [llength $across($copy)]]
}
foreach copy $parts {
  puts $report ""
  puts $report "largest pairs at $copy"
  puts $report [format "%8s  %-40s %s" fF "top net" "copy's net"]
  foreach entry [lrange [lsort -real -decreasing -index 0 $across($copy)] 0 9] {
    lassign $entry value outer inner
    puts $report [format "%8.3f  %-40s %s" $value [dict get $names $outer] [dict get $names $inner]]
  }
}
puts $report ""
puts $report "top nets joined at a copy's port, with all their coupling"
puts $report [format "%-8s %6s %10s" copy nets total_fF]
foreach copy [concat $parts all] {
  set count 0
  set total 0.0
  foreach id $boundary_ids {
    if {$copy eq "all" || $copy in $meets($id)} {
      incr count
      set total [expr {$total + $own($id)}]
    }
  }
  puts $report [format "%-8s %6d %10.2f" $copy $count $total]
}
close $report

# The top's wires cross every copy, over the band and around it. A copy with no
# coupling to them means the couplings between layers went to ground.
set misses {}
foreach copy $parts {
  if {![llength $across($copy)]} {
    lappend misses $copy 0
  }
}
set faults [judge merged-coupling $misses lower]
if {[llength $faults]} {
  error "no coupling with the top's nets that cross the copy (copy, pairs): $faults"
}
