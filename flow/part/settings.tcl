set design xbar_part
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# libraries, as synthesis read them
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeregfile_64x64.lef]
set corner_libs(slow) $::env(SLOW_LIBS)
set corner_libs(fast) $::env(FAST_LIBS)
if {[info exists ::env(TYPICAL_LIBS)]} {
  set corner_libs(typical) $::env(TYPICAL_LIBS)
}
set dont_use $::env(LAYOUT_DONT_USE)

# constraints
set sdc constraints/xbar_part.sdc

# floorplan: outline fixed at RTL freeze, 46% at the floorplan and 1.4:1
set site asap7sc7p5t
set die_width 132.192
set die_height 93.96
set utilization 0.46
set aspect 1.4
set memory_master fakeregfile_64x64
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 2.0
set tap_reach 30.0
set hold_buffers_per_input 5
set hold_buffer BUFx2_ASAP7_75t_R

# layers
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layers {M3 M5}
set band_layer M6
set band_share [expr {1.0 / 3}]
set band_place south

# power grid
set logic_strap_width 0.696
set logic_strap_pitch 2.7
set memory_strap_pitch 1.08

# scan
set scan_enable scan_en
set scan_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_pairs {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_chain_no_end {*stage1*}
set scan_row_height 4.32
set clock_gate_pattern ICG*
set clock_gate_test_pin SE

# placement
set place_density 0.62

# Repairs hold 30 ps of setup: the 15 ps that each port group must leave to the
# partition at sign-off, and room for the crosstalk bound, which takes up to 30 ps
# more on the column read paths and the outbound ports.
set setup_margin 30
set hold_margin 15

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew_limit 30
set macro_clock_spread 10

# routing
set route_adjustment 0.25

# clock nets keep twice the layers' spacing, so that data wires beside them couple less
set clock_spacing *2
set antenna_diode ""
set antenna_margin 10
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
set extraction_rules $platform/rcx_patterns.rules
