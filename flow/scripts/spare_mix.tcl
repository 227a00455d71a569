# Spare cluster of the lane: the cells that ECO 1 needed, as kinds with their cell and count
set spare_mix {
  dff   DFFASRHQNx1_ASAP7_75t_R 3
  inv   INVx1_ASAP7_75t_R       4
  nand2 NAND2x1_ASAP7_75t_R     2
  nor2  NOR2x1_ASAP7_75t_R      1
  and2  AND2x2_ASAP7_75t_R      3
  and3  AND3x1_ASAP7_75t_R      1
  and4  AND4x1_ASAP7_75t_R      1
  or2   OR2x2_ASAP7_75t_R       1
  ao21  AO21x1_ASAP7_75t_R      2
  ao22  AO22x1_ASAP7_75t_R      2
  oa21  OA21x2_ASAP7_75t_R      1
}

# each cluster's own ties: one low for the gates, one low for the flops' D and one high for their reset and set
set spare_ties {
  tielo TIELOx1_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R
}
