# Top clock trunks, ahead of the tree builder
#
# clk_core enters mid-south in the channel between lanes 1 and 2. Its port
# buffer drives the trunk up that channel to the trunk point at the bottom of
# the strip, where two buffers split it: one roots the register tree that the
# tree builder grows, the other an H of two buffers that reaches the four
# lanes' clk_core pins on their north edges. The SRAM clock gates leave the net
# here, so that the tree builder takes them for no macro tree, and get a
# branch of their own once the tree stands (top_post_cts.tcl).

# the router's own options for this step's timing repair, kept apart with the
# other tool files
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
  source $::env(REPAIR_SETTINGS_TCL)
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The platform prices clock wires at 51 ohm/um, and the tree is routed on M5
# and M6 at about 19, so the tree is sized with M5's values.
set_wire_rc -clock -layer M5

proc clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc drive {buffer net_name loads} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $net
}
proc pin_center {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# SRAM clock gates off the net until the tree stands
# Each SRAM clock pin has its own gate, which the SRAM's branch drives. Every
# other gate clocks registers and is copied among its flops.
proc drives_sram {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "fakeregfile_64x64"} {
      return 1
    }
  }
  return 0
}
set ::top_sram_clock_pins {}
set register_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[drives_sram $inst]} {
    $inst swapMaster [$db findMaster $::env(TOP_SRAM_GATE_CELL)]
    [$inst findITerm CLK] disconnect
    lappend ::top_sram_clock_pins [list [$inst getName] CLK]
  } else {
    lappend register_gates $inst
  }
}

# register gate copies, as in the lane
source [file join [file dirname [info script]] gate_copies.tcl]
set gated_nets [copy_clock_gates $register_gates [$db findMaster $::env(TOP_GATE_CELL)] $::env(TOP_GATE_GROUP)]
puts "Register gates: [llength $register_gates] gates, $::gate_copies copies, [llength $gated_nets] gated nets"
global_connect
detailed_placement
set_cts_config -skip_nets $gated_nets

# rclk port buffers
# Each lane's rclk pin sits right above its port. At the top, rclk reaches no
# register, so the PHY input budgets count from the port's edge, and every
# picosecond to the lane's pin at FF becomes hold delay on the PHY inputs. A
# strong buffer keeps that stretch short.
foreach lane_index {0 1 2 3} {
  set buffer [$block findInst port_buffer_rclk$lane_index]
  if {$buffer eq "NULL"} {
    utl::error FLW 920 "no port buffer on rclk$lane_index"
  }
  $buffer swapMaster [$db findMaster BUFx16f_ASAP7_75t_R]
}

# lanes from west to east, and the strip's lowest row above them
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cdr_lane"} {
    lappend lanes [list $inst [[$inst getBBox] xMin]]
  }
}
set lanes [lmap lane [lsort -integer -index 1 $lanes] {lindex $lane 0}]
set strip_y [expr {[[[lindex $lanes 0] getBBox] yMax] / double($dbu) + 0.8}]
set south_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 0.3}]

# trunk up the channel between lanes 1 and 2
set port_net [[$block findBTerm clk_core] getNet]
$port_net setDoNotTouch 0
set port_x [lindex [pin_center [lindex [[$block findBTerm clk_core] getBPins] 0]] 0]
set channel_x [expr {([[[lindex $lanes 1] getBBox] xMax] + [[[lindex $lanes 2] getBBox] xMin]) / 2.0 / $dbu}]
set lane_pins {}
set register_pins {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "cdr_lane"} {
    lappend lane_pins $iterm
  } elseif {[$iterm isInputSignal]} {
    lappend register_pins $iterm
  }
}
set port_buffer [clock_buffer clk_core_port_buffer BUFx16f_ASAP7_75t_R $port_x $south_y]
[$port_buffer findITerm A] connect $port_net
set trunk_root [clock_buffer clk_core_register_root BUFx16f_ASAP7_75t_R $channel_x $strip_y]
set lane_root [clock_buffer clk_core_lane_root BUFx12f_ASAP7_75t_R $channel_x $strip_y]
drive $port_buffer clk_core_trunk [list [$trunk_root findITerm A] [$lane_root findITerm A]]
drive $trunk_root clk_core_registers $register_pins

# An H of two buffers midway between lanes 0 and 1 and between lanes 2 and 3
# gives the four lane pins equal wires from the trunk point.
set lane_pins [lsort -real -index 1 [lmap pin $lane_pins {list $pin [lindex [pin_center $pin] 0]}]]
set lane_pins [lmap pin $lane_pins {lindex $pin 0}]
set branch_nets {}
foreach side {west east} pair [list [lrange $lane_pins 0 1] [lrange $lane_pins 2 3]] {
  set x [expr {([lindex [pin_center [lindex $pair 0]] 0] + [lindex [pin_center [lindex $pair 1]] 0]) / 2.0}]
  set buffer [clock_buffer clk_core_lanes_${side}_buffer BUFx12f_ASAP7_75t_R $x $strip_y]
  lappend branch_nets [list $buffer $pair]
}
drive $lane_root clk_core_lanes [lmap branch $branch_nets {[lindex $branch 0] findITerm A}]
foreach branch $branch_nets side {west east} {
  drive [lindex $branch 0] clk_core_lanes_$side [lindex $branch 1]
}

puts [format "Top clock trunk: port buffer at x = %.2f, trunk point at x = %.2f y = %.2f, %d register pins, %d SRAM clock gates held back" \
  $port_x $channel_x $strip_y [llength $register_pins] [llength $::top_sram_clock_pins]]

# the tree builder grows trees on the register net of clk_core and on clk_cfg only
set clk_cfg_net [[$block findBTerm clk_cfg] getNet]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [list clk_core_registers [$clk_cfg_net getName]]]]
