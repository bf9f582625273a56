set utilization 0.46
set aspect 1.4
set macro_halo 2.0
set signal_layers M2-M7
set clock_layers M4-M6
set pin_layers {M3 M5}
set band_layer M6
set band_share [expr {1.0 / 3}]
set scan_enable scan_en
set scan_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
