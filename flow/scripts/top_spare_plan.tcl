# Spare clusters of the top

source [file join [file dirname [info script]] spare_mix.tcl]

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
