# Plan of the metal-only change that brings the credit check of release 2.3 and its REVISION value
# onto the routed top of release 2.2, on the top's spare cells (scripts/eco_credit.py).
set eco_register_address 0x023A
set eco_register_value_before 0x00000202
set eco_register_value 0x00000203

set eco_address_register u_reg_port.access_addr
set eco_write_register u_reg_port.access_we
set eco_start_register u_reg_port.start
set eco_data_register u_reg_core.access_rdata
# the read data bit takes an inverter and an OAI21 from the clusters of the register core and port
set eco_register_clusters {regcore regport}

# Each lane's eight credit checks take a NAND and an inverter each, or an inverter and a NOR, from
# the two clusters beside the lane's CRC check and group table lookup, which hold 18 such cells.
set eco_credit_clusters {
  0 {crc0 lookup0}
  1 {crc1 lookup1}
  2 {crc2 lookup2}
  3 {crc3 lookup3}
  4 {crc4 lookup4}
  5 {crc5 lookup5}
  6 {crc6 lookup6}
  7 {crc7 lookup7}
}

# The touched nets, the ties aside, are routed at twice the layers' spacing, as the clock nets are,
# so that their wires couple less to the clock tree, to the table address nets and to the ECO's
# own paths (run record 'Release 2.4 ECO', attempt E3).
set eco_spacing *2
