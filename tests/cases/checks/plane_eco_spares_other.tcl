set eco_spare_cells {
  spare_egress0_nor2 decode
}
