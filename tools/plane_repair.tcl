# The layout tool's repair also cures coupling noise on nets into and over
# hardened blocks, which no limit of the plane asks for. At the top that put
# about 15,000 buffers on the inbound bus and the slot returns at release 1.0,
# so the cures are off there. The partition keeps the tool's defaults.
set_signoff_parts -noise_cures 0

# On the routed top, repair changes only the cells of paths under the margin and moves none,
# so that the detailed route has little to redo. Without these options the repair sized
# 11,485 cells of the whole top together.
set ::routed_repair_options {-few_cells -skip_cell_moves}

# The setup repair on the global routes counts what switching neighbours do to late
# edges, by the nets whose timing windows meet them, as the crosstalk bound does at twice
# the coupling, so that it buffers and sizes the inbound bus against it. The rest of the
# aim stays at the plain tables, and port delays are fixed values. Every other step
# times without it: with the aim in every stage the table address ports ended at
# -42.5 ps at sign-off, and with hold repair under it too at -89.8 ps.
proc ::crosstalk_repair_begin {} {
  set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -ports 0
}
proc ::crosstalk_repair_end {} {
  set_signoff_aim -off
}
