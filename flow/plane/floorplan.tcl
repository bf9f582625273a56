source flow/plane/settings.tcl

read_views
read_verilog $::env(PLANE_NETLIST)
link_design $design
read_timing

set block [ord::get_db_block]
set row_height 0.27
set site_width 0.054

proc microns {value} {
  ord::dbu_to_microns $value
}

proc instances_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

# partitions in one row above the strip
set part_master [[ord::get_db] findMaster xbar_part]
set part_width [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]
set parts [instances_of xbar_part]
if {[llength $parts] != 4} {
  error "expected four xbar_part instances, found [llength $parts]"
}

# The copies stand on a common grid of the site and of every routing track, so
# that all four meet the same tracks over their pins.
set copy_pitch [expr {ceil(($part_width + $least_channel) / $copy_grid) * $copy_grid}]
set channel_width [expr {$copy_pitch - $part_width}]

set sites [expr {int(ceil((4 * $part_width + 3 * $channel_width) / $site_width))}]
set rows [expr {int(ceil(($strip_height + $part_y_grid + $part_height) / $row_height))}]
initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set die_width [microns [[$block getDieArea] xMax]]
set die_height [microns [[$block getDieArea] yMax]]
set strip_top [expr {ceil(($core_bottom + $strip_height) / $part_y_grid) * $part_y_grid}]
set middle [expr {$die_width / 2}]

foreach name $parts {
  set index [string range $name end end]
  set x [expr {$core_left + $index * $copy_pitch}]
  place_macro -macro_name $name -location [list $x $strip_top] -orientation R0
}

# channels as placed
set edges {}
foreach name $parts {
  set box [[$block findInst $name] getBBox]
  lappend edges [microns [$box xMin]] [microns [$box xMax]]
}
set channels {}
foreach {right left} [lrange $edges 1 end-1] {
  lappend channels [format %.3f [expr {$left - $right}]]
}
puts "partition $part_width x $part_height um, channels $channels um"
foreach channel $channels {
  if {$channel > 12.0 || $channel < 0} {
    error "channel of $channel um is outside 0 to 12 um"
  }
}

# the partitions sit above the strip, so no rows are needed there
foreach row [$block getRows] {
  if {[microns [[$row getBBox] yMax]] > $strip_top + 0.001} {
    odb::dbRow_destroy $row
  }
}

# ingress lanes at the middle of the strip: lanes 0 to 3 west of the register
# port pins, lanes 4 to 7 east of them
proc port_bits {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

set register_pins [concat \
  [port_bits {reg_clk reg_rst_n reg_req reg_we}] [port_bits reg_addr*] [port_bits reg_wdata*] \
  [port_bits {reg_ack}] [port_bits reg_rdata*] \
  [port_bits {clk rst_n scan_en}] [port_bits scan_in*] [port_bits scan_out*]]
set register_span [expr {[llength $register_pins] * $register_pin_pitch}]

proc lane_bits {lane} {
  set bits {}
  foreach {bus width} {in_data 64 in_hdr 16 in_crc 16} {
    for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
      lappend bits "$bus\[$bit\]"
    }
  }
  foreach flag {in_valid in_sop in_eop in_credit_drop} {
    lappend bits "$flag\[$lane\]"
  }
  for {set bit [expr {$lane * 8}]} {$bit < ($lane + 1) * 8} {incr bit} {
    lappend bits "in_credit\[$bit\]"
  }
  return $bits
}

set table_master [[ord::get_db] findMaster fakeram7_256x32]
set table_width [microns [$table_master getWidth]]
set table_height [microns [$table_master getHeight]]
set lane_width [expr {[llength [lane_bits 0]] * $pin_pitch}]
set ingress_left [expr {$middle - $register_span / 2 - 4 * $lane_width}]
set ingress_right [expr {$middle + $register_span / 2 + 4 * $lane_width}]

proc lane_left {lane} {
  if {$lane < 4} {
    return [expr {$::ingress_left + $lane * $::lane_width}]
  }
  expr {$::middle + $::register_span / 2 + ($lane - 4) * $::lane_width}
}

# Each group of four tables stands at the bottom of the strip against the
# outer edge of an inner partition, with the pins of every table facing the
# ingress across a channel of its own. Table i is the i-th of its group from
# the west, as lane i is among the lanes of its half.
set table_pitch [expr {$table_width + $table_channel}]
set table_bottom [expr {$core_bottom + $table_lift}]
set west_edge [microns [[[$block findInst u_part1] getBBox] xMin]]
set east_edge [microns [[[$block findInst u_part2] getBBox] xMax]]
foreach name [instances_of fakeram7_256x32] {
  regexp {g_input\\?\[(\d+)\\?\]} $name -> lane
  if {$lane < 4} {
    set x [expr {$west_edge - (4 - $lane) * $table_pitch}]
    set orientation MY
  } else {
    set x [expr {$east_edge + ($lane - 4) * $table_pitch + $table_channel}]
    set orientation R0
  }
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $table_bottom] -orientation $orientation
}

# pins on the south edge
proc place_pin_row {pins left pitch} {
  set x [expr {$left + $pitch / 2}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $::pin_layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

for {set lane 0} {$lane < 8} {incr lane} {
  place_pin_row [lane_bits $lane] [expr {[lane_left $lane] + ($lane_width - [llength [lane_bits $lane]] * $pin_pitch) / 2}] $pin_pitch
}
place_pin_row $register_pins [expr {$middle - $register_span / 2}] $register_pin_pitch

# egress pins of outputs 2k and 2k+1 under partition k, clear of the ingress pins
proc egress_bits {output} {
  set bits {}
  foreach {bus width} {out_data 64 out_hdr 16 out_crc 16} {
    for {set bit [expr {$output * $width}]} {$bit < ($output + 1) * $width} {incr bit} {
      lappend bits "$bus\[$bit\]"
    }
  }
  foreach flag {out_valid out_sop out_eop out_credit} {
    lappend bits "$flag\[$output\]"
  }
  return $bits
}

foreach name $parts {
  set index [string range $name end end]
  set box [[$block findInst $name] getBBox]
  set left [microns [$box xMin]]
  set right [microns [$box xMax]]
  if {$right > $ingress_left && $left < $ingress_left} {
    set right $ingress_left
  } elseif {$left < $ingress_right && $right > $ingress_right} {
    set left $ingress_right
  }
  set pins [concat [egress_bits [expr {2 * $index}]] [egress_bits [expr {2 * $index + 1}]]]
  place_pin_row $pins [expr {($left + $right - [llength $pins] * $pin_pitch) / 2}] $pin_pitch
}

# taps, with rows kept clear of the macros and no row pieces under the channels
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08 -row_min_width 10

puts [format "die %.3f x %.3f um, strip %.3f um, ingress %.1f to %.1f um" \
  $die_width $die_height $strip_height $ingress_left $ingress_right]
report_design_area

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
