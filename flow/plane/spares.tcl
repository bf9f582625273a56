source flow/common/spare_cells.tcl

# clusters: name and the name prefixes of the logic beside them. Each ingress lane has one at its
# CRC check and one at its group table lookup, which lie about 15 um apart.
set spare_clusters {
  regport {u_reg_port.}
  regcore {u_reg_core.access u_reg_core.done_seen u_reg_core.table_}
  drops {u_reg_core.u_drop_counters.}
  crc0 {g_input[0].u_lane.crc_state g_input[0].u_lane.port_crc}
  crc1 {g_input[1].u_lane.crc_state g_input[1].u_lane.port_crc}
  crc2 {g_input[2].u_lane.crc_state g_input[2].u_lane.port_crc}
  crc3 {g_input[3].u_lane.crc_state g_input[3].u_lane.port_crc}
  crc4 {g_input[4].u_lane.crc_state g_input[4].u_lane.port_crc}
  crc5 {g_input[5].u_lane.crc_state g_input[5].u_lane.port_crc}
  crc6 {g_input[6].u_lane.crc_state g_input[6].u_lane.port_crc}
  crc7 {g_input[7].u_lane.crc_state g_input[7].u_lane.port_crc}
  lookup0 {g_input[0].u_table. g_input[0].u_lane.cell_}
  lookup1 {g_input[1].u_table. g_input[1].u_lane.cell_}
  lookup2 {g_input[2].u_table. g_input[2].u_lane.cell_}
  lookup3 {g_input[3].u_table. g_input[3].u_lane.cell_}
  lookup4 {g_input[4].u_table. g_input[4].u_lane.cell_}
  lookup5 {g_input[5].u_table. g_input[5].u_lane.cell_}
  lookup6 {g_input[6].u_table. g_input[6].u_lane.cell_}
  lookup7 {g_input[7].u_table. g_input[7].u_lane.cell_}
  egress0 {g_output[0].u_lane.crc_state g_output[0].u_lane.out_crc g_output[0].u_lane.ob_credit}
  egress1 {g_output[1].u_lane.crc_state g_output[1].u_lane.out_crc g_output[1].u_lane.ob_credit}
  egress2 {g_output[2].u_lane.crc_state g_output[2].u_lane.out_crc g_output[2].u_lane.ob_credit}
  egress3 {g_output[3].u_lane.crc_state g_output[3].u_lane.out_crc g_output[3].u_lane.ob_credit}
  egress4 {g_output[4].u_lane.crc_state g_output[4].u_lane.out_crc g_output[4].u_lane.ob_credit}
  egress5 {g_output[5].u_lane.crc_state g_output[5].u_lane.out_crc g_output[5].u_lane.ob_credit}
  egress6 {g_output[6].u_lane.crc_state g_output[6].u_lane.out_crc g_output[6].u_lane.ob_credit}
  egress7 {g_output[7].u_lane.crc_state g_output[7].u_lane.out_crc g_output[7].u_lane.ob_credit}
}

# how far, in um, a cluster's centre may lie from the median of its logic
set spare_reach 15.0
