# ECO of release 1.2 on the routed top

# The ECO repairs its new paths against the estimate on the placement, which read the
# register read data 15 ps better than the extracted layout. The margin covers that.
set eco_setup_margin 40
set eco_tap_buffer BUFx4f_ASAP7_75t_R
