set spare_cells {
  nand2 NAND2x1_ASAP7_75t_R {A hi B hi}
  nor2 NOR2x1_ASAP7_75t_R {A lo B lo}
  flop SDFHx1_ASAP7_75t_R {D lo SI lo SE lo CLK lo}
  tielo TIELOx1_ASAP7_75t_R {L lo}
  tiehi TIEHIx1_ASAP7_75t_R {H hi}
}

set spare_clusters {
  lane0 {gen_lane[0].}
  lane3 {gen_lane[3].}
}

set spare_reach 15.0
