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
set macro_lefs [list $platform/lef/fakeram7_256x32.lef $part_views/xbar_part.lef]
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

proc read_timing {} {
  read_sdc $::env(PLANE_SDC)
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
}

# floorplan
set site asap7sc7p5t
set core_margin 2.16
set least_channel 6.0
set copy_grid 1.728
set part_y_grid 0.576
set strip_height 55.08
set table_channel 6.48
set pin_pitch 0.144
set register_pin_pitch 0.288

# layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer M5

# placement
set place_density 0.55
