# Spare clusters of the top

source [file join [file dirname [info script]] spare_mix.tcl]

# ECO 2 took every AND2 and AND4 and three of the four inverters of the two
# clusters beside the register file, so the top's clusters carry one more of
# each, and an XOR and an XNOR, which a cluster otherwise builds from four gates.
set spare_mix {
  dff   DFFASRHQNx1_ASAP7_75t_R 3
  inv   INVx1_ASAP7_75t_R       5
  nand2 NAND2x1_ASAP7_75t_R     2
  nor2  NOR2x1_ASAP7_75t_R      1
  and2  AND2x2_ASAP7_75t_R      4
  and3  AND3x1_ASAP7_75t_R      1
  and4  AND4x1_ASAP7_75t_R      2
  or2   OR2x2_ASAP7_75t_R       1
  ao21  AO21x1_ASAP7_75t_R      2
  ao22  AO22x1_ASAP7_75t_R      2
  oa21  OA21x2_ASAP7_75t_R      1
  xor2  XOR2x1_ASAP7_75t_R      1
  xnor2 XNOR2x1_ASAP7_75t_R     1
}

# groups: name, registers by name, clusters, clock of each of a cluster's three flops
# The register port has its own clusters on clk_cfg. The clk_core logic is spread
# over the whole die, the crosstalk stage most of all, so its clusters are placed
# over all its registers at once.
set spare_groups {
  {port    {u_cfg_port.* u_rst_cfg.* u_rst_core_cfg.*}          2 {clk_cfg clk_cfg clk_cfg}}
  {core    {u_regfile.* u_xtalk.* u_loop_filter.* u_deskew.* in_* strip_* u_rst_core.*} 12 {clk_core clk_core clk_core}}
}

# No cluster starts in the south strip under the lanes (y below 4.32 um), which
# holds the port buffers and the PHY inputs' hold delay. The registers that
# placement puts there are reached from above the lanes, and the report gives
# them on a line of their own, outside the regions' bounds.
set spare_keepouts {
  {0 0 266.60 4.32}
}
set spare_reach_exempt {
  {0 0 266.60 4.32}
}

# regions as reported: name, registers by name, largest reach to a spare of each kind (um)
set spare_regions {
  {port    {u_cfg_port.* u_rst_cfg.* u_rst_core_cfg.*}          45}
  {regfile {u_regfile.*}                                       45}
  {xtalk   {u_xtalk.*}                                         45}
  {filter  {u_loop_filter.*}                                   45}
  {deskew  {u_deskew.* in_* strip_*}                           45}
}
