# Plan of the metal-only change of release 1.4, which made REVISION from spare cells of the register
# core and port. Release 1.5 holds REVISION in its RTL and applies no change, and the next change
# rewrites this plan.
set eco_register_address 0x023A
set eco_register_value 0x00000104

set eco_address_register u_reg_port.access_addr
set eco_write_register u_reg_port.access_we
set eco_start_register u_reg_port.start
set eco_data_register u_reg_core.access_rdata

# The decode joins its terms in this order. Each read data bit that the value sets takes an
# exclusive OR, which is enough because that bit is 0 whenever the register is read.
set eco_spare_cells {
  spare_regcore_nor2_0 decode
  spare_regcore_nand2_0 decode
  spare_regcore_nor2_1 decode
  spare_regcore_xor2 {rdata 2}
  spare_regport_xor2 {rdata 8}
}
