# The layout tool's repair also cures coupling noise on nets into and over
# hardened blocks, which no limit of the plane asks for. At the top that put
# about 15,000 buffers on the inbound bus and the slot returns at release 1.0,
# so the cures are off there. The partition keeps the tool's defaults.
set_signoff_parts -noise_cures 0

# On the routed top, repair changes only the cells of paths under the margin and moves none,
# so that the detailed route has little to redo. Without these options the repair sized
# 11,485 cells of the whole top together.
set ::routed_repair_options {-few_cells -skip_cell_moves}
