set core_margin 2.16
set strip_height 55.08
set signal_layers M2-M8
set clock_layers M4-M7
set pin_layer M5
