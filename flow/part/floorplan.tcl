set block [ord::get_db_block]
set dbu [$block getDefUnits]
set memory [[ord::get_db] findMaster $memory_master]
set memory_width [expr {double([$memory getWidth]) / $dbu}]
set memory_height [expr {double([$memory getHeight]) / $dbu}]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set row_height [expr {double([$found getHeight]) / $dbu}]
    set site_width [expr {double([$found getWidth]) / $dbu}]
    break
  }
}

# core from the synthesized area; a tie cell is counted for each load, as the floorplan gives them
set cell_area 0.0
set macro_area 0.0
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $memory_master} {
      lappend memories $inst
    }
    continue
  }
  set inputs 0
  set driven NULL
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      incr inputs
    } elseif {[$term isOutputSignal]} {
      set driven [$term getNet]
    }
  }
  if {!$inputs && $driven ne "NULL"} {
    set loads [expr {[llength [$driven getITerms]] - 1 + [llength [$driven getBTerms]]}]
    set area [expr {$area * $loads}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# memories: four columns of facing pairs, inputs 0-3 in the south row and 4-7 in the north row.
# XP(i,0) is mirrored so that its pins face those of XP(i,1) across the channel of input i.
proc place_outline {} {
  global block site grid memories memory_width memory_height
  global core_width core_height column_width channel_width north_y south_y
  initialize_floorplan -site $site \
    -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
  source $::platform/openRoad/make_tracks.tcl

  set column_width [expr {$core_width / 4}]
  set channel_width [expr {$column_width - 2 * $memory_width}]
  set north_y [expr {floor(($core_height - $memory_height) / $grid) * $grid}]
  set south_y [expr {floor(($north_y - $memory_height) / $grid) * $grid}]
  foreach inst $memories {
    $inst setPlacementStatus NONE
  }
  foreach inst $memories {
    if {![regexp {gen_input\\?\[(\d+)\\?\]\.gen_output\\?\[(\d+)\\?\]} [$inst getName] -> input output]} {
      error "no crosspoint in the name [$inst getName]"
    }
    set column [expr {$input % 4}]
    set y [expr {$input < 4 ? $south_y : $north_y}]
    if {$output == 0} {
      set x [expr {$column * $column_width}]
      set orientation MY
    } else {
      set x [expr {($column + 1) * $column_width - $memory_width}]
      set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
  }
}

# memories stand on a grid of 8 rows, which is also a whole number of M4 tracks, so their pins
# lie on tracks. The outline must be a whole number of row pairs high and of four-site groups wide.
set grid [expr {8 * $row_height}]
set core_width $die_width
set core_height $die_height
foreach {size step} [list $core_width [expr {4 * $site_width}] $core_height [expr {2 * $row_height}]] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "outline $core_width x $core_height um is off the grid of $step um"
  }
}
place_outline

# utilization at the start, with the taps that the rows take
insert_taps
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    odb::dbInst_destroy $inst
  }
}

# the taps cut the rows at the macros, so the outline is laid again for the flow's own taps
place_outline
set start [expr {($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]
puts [format "core %.3f x %.3f um, cells %.1f um2, taps %.1f um2, macros %.1f um2, utilization %.1f%% against %.0f%%" \
  $core_width $core_height $cell_area $tap_area $macro_area [expr {100 * $start}] [expr {100 * $utilization}]]

# hold repair needs about five buffers on every memory input, in the channel beside its pins,
# where placement leaves at least 1 - place_density of the rows free.
set inputs 0
foreach term [$memory getMTerms] {
  if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT" && ![string match wmask* [$term getName]]} {
    incr inputs
  }
}
set hold_master [[ord::get_db] findMaster $hold_buffer]
set hold_area [expr {2 * $inputs * $hold_buffers_per_input * [$hold_master getWidth] * [$hold_master getHeight] / double($dbu) / $dbu}]
set channel_area [expr {($channel_width - 2 * $macro_halo) * $memory_height}]
puts [format "channel %.2f um wide, hold buffers %.1f um2 of %.1f um2 in each row of a channel" \
  $channel_width $hold_area $channel_area]
if {$hold_area > (1 - $place_density) * $channel_area} {
  error "channels too narrow for the hold buffers of the memory inputs"
}

# reserved band: a third of the M6 tracks, along the south edge over the logic band, where the
# top's east-west buses run. The band has no partition wires and no supply straps.
set layer [[ord::get_db_tech] findLayer $band_layer]
set tracks [[$block findTrackGrid $layer] getGridY]
set band_tracks [expr {int(ceil([llength $tracks] * $band_share))}]
set half_pitch [expr {[$layer getPitchY] / 2}]
if {$band_place eq "south"} {
  set band_bottom 0.0
  set band_top [expr {([lindex $tracks [expr {$band_tracks - 1}]] + $half_pitch) / double($dbu)}]
} else {
  set band_bottom [expr {([lindex $tracks end-[expr {$band_tracks - 1}]] - $half_pitch) / double($dbu)}]
  set band_top $core_height
}
odb::dbObstruction_create $block $layer \
  0 [expr {round($band_bottom * $dbu)}] [expr {round($core_width * $dbu)}] [expr {round($band_top * $dbu)}]
puts [format "band on %s from y %.3f to %.3f um, %d of %d tracks" \
  $band_layer $band_bottom $band_top $band_tracks [llength $tracks]]

# the pins along the south edge leave the ground rail of the first row without vias over most of
# its length, so that row is dropped
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == 0} {
    odb::dbRow_destroy $row
  }
}

# pins, south edge
proc place_pin_row {pins center span} {
  set count [llength $pins]
  set pitch [expr {$span / $count}]
  set x [expr {$center - $span / 2 + $pitch / 2}]
  set index 0
  foreach pin $pins {
    set layer [lindex $::pin_layers [expr {$index % [llength $::pin_layers]}]]
    place_pin -pin_name $pin -layer $layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
    incr index
  }
}

proc bits {name high low} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# inbound lanes under the channel of their pair, in input order
for {set column 0} {$column < 4} {incr column} {
  set pins {}
  foreach input [list $column [expr {$column + 4}]] {
    lappend pins {*}[bits ib_data [expr {64 * $input + 63}] [expr {64 * $input}]]
    lappend pins {*}[bits ib_hdr [expr {16 * $input + 15}] [expr {16 * $input}]]
    lappend pins {*}[bits ib_dest [expr {2 * $input + 1}] [expr {2 * $input}]]
    foreach flag {ib_valid ib_sop ib_eop ib_good} {
      lappend pins "$flag\[$input\]"
    }
  }
  place_pin_row $pins [expr {($column + 0.5) * $column_width}] $channel_width
}

# outbound, slot return, credit and limit of each local output beside the clock, reset and scan pins
set middle {}
foreach output {0 1} {
  set pins {}
  lappend pins {*}[bits ob_data [expr {64 * $output + 63}] [expr {64 * $output}]]
  lappend pins {*}[bits ob_hdr [expr {16 * $output + 15}] [expr {16 * $output}]]
  foreach flag {ob_valid ob_sop ob_eop ob_credit} {
    lappend pins "$flag\[$output\]"
  }
  lappend pins {*}[bits cfg_credit_limit [expr {5 * $output + 4}] [expr {5 * $output}]]
  for {set input 0} {$input < 8} {incr input} {
    lappend pins "xp_free\[[expr {2 * $input + $output}]\]"
  }
  if {$output == 0} {
    lappend middle {*}[lreverse $pins] {*}$scan_inputs $scan_enable rst_n clk
  } else {
    lappend middle {*}$scan_outputs {*}$pins
  }
}
set span [expr {$column_width - $channel_width}]
place_pin_row $middle [expr {$core_width / 2}] $span

# every signal port has its pin
foreach term [$block getBTerms] {
  set placed 0
  foreach pin [$term getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed && [$term getSigType] ni {POWER GROUND}} {
    error "port [$term getName] has no place on the edge"
  }
}
