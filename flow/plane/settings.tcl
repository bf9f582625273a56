set design xbar_plane
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set part_views $::env(PLANE_PART_VIEWS)
set_thread_count $::env(THREADS)

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram7_256x32.lef $::env(PLANE_PART_ABSTRACT)]
set slow_libs $::env(PLANE_SS_LIBS)
set fast_libs $::env(PLANE_FF_LIBS)
set dont_use $::env(PLANE_DONT_USE)

proc read_views {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# The flow leaves the scan enable free, so that shift paths get hold repair
# and the enable its buffer tree. The mode constraints hold it for sign-off.
proc read_timing {} {
  read_sdc $::env(PLANE_SDC)
  if {[info exists ::scan_enable]} {
    unset_case_analysis [get_ports $::scan_enable]
  }
  source $::platform/setRC.tcl

  # The platform leaves M8 and M9 without resistance, which stops the grid
  # analysis. These are the extraction rules' figures.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::dont_use

  # repair settings that name the layout tool stand in its own hook
  if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
    source $::env(LAYOUT_HOOK)
  }
}

# floorplan
set site asap7sc7p5t
set core_margin 2.16
set least_channel 6.0
set copy_grid 1.728
set part_y_grid 0.576

# The group tables stand upright beside the ingress, under the outer edges of
# u_part1 and u_part2, so that no table closes M2 and M4 where the inbound bus
# and the lanes cross the middle of the strip. The strip is then set by the
# tables' 42 um and the nets that pass over them.
set strip_height 48.6

set table_channel 6.48
set table_lift 1.08
set pin_pitch 0.144
set register_pin_pitch 0.288

# layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer M5

# scan
set scan_enable scan_en
set scan_pairs {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set core_chains {0 1 2 3}
set register_chain 4
set scan_column_width 4.32
set clock_gate_pattern ICG*
set clock_gate_test_pin SE

# placement
set place_density 0.55

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
set clock_skew_limit 30
set part_clock_tolerance 30
set table_clock_pin clk
set setup_margin 0
set hold_margin 10

# Repair on the extracted routed layout aims for 30 ps of setup, so that the table address
# paths keep the 15 ps aimed for at sign-off, and holds hold at 3 ps. The flow's extraction
# reads hold about 4 ps worse than sign-off's on the table paths, whose window is about 30 ps
# at sign-off. The layout tool's options that keep it to a few cells come from its hook.
set routed_setup_margin 30
set routed_hold_margin 3

# a BUFx2 to BUFx4 hold buffer on a short net at FF, which the repair's hold buffers are
set hold_buffer_fast_delay 20
set routed_repair_options {}

# routing
set route_adjustment 0.25

# clock nets keep twice the layers' spacing, so that data wires beside them couple less
set clock_spacing *2
set fill_cells {}
foreach flavor {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

# bumps, as power sources of the grid
set bump_layer M9
set bump_pitch 50.0
set bump_point_pitch 10.0
set bump_margin 10.0

# setup repair on the global routes, between the hook's own steps where it times
# crosstalk for that repair
proc repair_setup_crosstalk {args} {
  if {[info commands ::crosstalk_repair_begin] ne ""} {
    ::crosstalk_repair_begin
  }
  repair_timing -setup {*}$args
  if {[info commands ::crosstalk_repair_end] ne ""} {
    ::crosstalk_repair_end
  }
}
