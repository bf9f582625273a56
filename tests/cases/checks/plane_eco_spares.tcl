set eco_spare_cells {
  spare_regport_nor2 decode
}
