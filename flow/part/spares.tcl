source flow/common/spare_cells.tcl

# clusters: name and the name prefixes of the logic beside them. Each inbound write path has one
# at its header and target flops along the south edge and one at its beat flops beside the SRAMs,
# which stand 20 to 45 um apart.
set spare_clusters {
  column0 {gen_column[0].u_column.u_arbiter gen_column[0].u_column.read_en gen_column[0].u_column.beats_left}
  column1 {gen_column[1].u_column.u_arbiter gen_column[1].u_column.read_en gen_column[1].u_column.beats_left}
  credit0 {gen_column[0].u_column.outstanding gen_column[0].u_column.limit gen_column[0].u_column.release_}
  credit1 {gen_column[1].u_column.outstanding gen_column[1].u_column.limit gen_column[1].u_column.release_}
  header0 {gen_input[0].u_inbound.header gen_input[0].u_inbound.target}
  beat0 {gen_input[0].u_inbound.beat_}
  header1 {gen_input[1].u_inbound.header gen_input[1].u_inbound.target}
  beat1 {gen_input[1].u_inbound.beat_}
  header2 {gen_input[2].u_inbound.header gen_input[2].u_inbound.target}
  beat2 {gen_input[2].u_inbound.beat_}
  header3 {gen_input[3].u_inbound.header gen_input[3].u_inbound.target}
  beat3 {gen_input[3].u_inbound.beat_}
  header4 {gen_input[4].u_inbound.header gen_input[4].u_inbound.target}
  beat4 {gen_input[4].u_inbound.beat_}
  header5 {gen_input[5].u_inbound.header gen_input[5].u_inbound.target}
  beat5 {gen_input[5].u_inbound.beat_}
  header6 {gen_input[6].u_inbound.header gen_input[6].u_inbound.target}
  beat6 {gen_input[6].u_inbound.beat_}
  header7 {gen_input[7].u_inbound.header gen_input[7].u_inbound.target}
  beat7 {gen_input[7].u_inbound.beat_}
}

# how far, in um, a cluster's centre may lie from the median of its logic
set spare_reach 15.0
