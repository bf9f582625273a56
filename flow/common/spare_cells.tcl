# cells of one cluster: name, master, and the net of each input or tie output
set spare_cells {
  nand2_0 NAND2x1_ASAP7_75t_R {A hi B hi}
  nand2_1 NAND2x1_ASAP7_75t_R {A hi B hi}
  nor2_0 NOR2x1_ASAP7_75t_R {A lo B lo}
  nor2_1 NOR2x1_ASAP7_75t_R {A lo B lo}
  aoi21 AOI21x1_ASAP7_75t_R {A1 hi A2 hi B lo}
  oai21 OAI21x1_ASAP7_75t_R {A1 lo A2 lo B hi}
  xor2 XOR2x2_ASAP7_75t_R {A lo B lo}
  inv_0 INVx2_ASAP7_75t_R {A lo}
  inv_1 INVx2_ASAP7_75t_R {A lo}
  buf BUFx2_ASAP7_75t_R {A lo}
  flop SDFHx1_ASAP7_75t_R {D lo SI lo SE lo CLK lo}
  tielo TIELOx1_ASAP7_75t_R {L lo}
  tiehi TIEHIx1_ASAP7_75t_R {H hi}
}
