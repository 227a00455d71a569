# Spare clusters of the lane

source [file join [file dirname [info script]] spare_mix.tcl]

# The rclk units interleave over the whole lane, so five clusters are spread over
# all its registers. A sixth, with its flops on clk_core, stands among the read
# side's registers, so that the clk_core tree keeps its short reach.
set spare_groups {
  {lane {*}                                   5 {rclk rclk rclk}}
  {read {u_read_control.* phy_phase* u_eb.read_*} 1 {clk_core clk_core clk_core}}
}

set spare_keepouts {}

# regions as reported: name, registers by name, largest reach to a spare of each kind (um)
set spare_regions {
  {control {u_control.* u_rst_* u_sync_*}       36}
  {input   {u_input.*}                          36}
  {rotate  {u_rotate.*}                         36}
  {slicer  {u_slicer.*}                         36}
  {error   {u_timing_error.*}                   36}
  {buffer  {u_eb.*}                             36}
  {read    {u_read_control.* phy_phase*}        36}
}
