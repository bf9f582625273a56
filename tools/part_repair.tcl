# Setup timing and repair count what switching neighbours do to late edges, by the nets
# whose timing windows meet them, as the crosstalk bound does at twice the coupling. The
# rest of the aim stays at the plain tables, and port delays are the budgets' fixed
# values. Hold repair runs without the aim.
proc ::aim_at_crosstalk {} {
  set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -ports 0
}
proc ::hold_repair_begin {} {
  set_signoff_aim -off
}
proc ::hold_repair_end {} {
  ::aim_at_crosstalk
}
::aim_at_crosstalk

# the aim takes the constraints as they stand, so it is given again when they are read again
proc ::constraints_read {} {
  ::aim_at_crosstalk
}
