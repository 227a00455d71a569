# Top pins
#
# Each PHY-side port stands on the south edge straight below the lane pin that
# its net reaches, on the same layer. clk_core and rst_core_n enter mid-south
# in the channel between lanes 1 and 2, the test ports in the other two
# channels. The MIMO bus leaves the west edge in bit order from south to north,
# mimo_valid first, even bits on M4 and odd bits on M6. The register port
# stands on the notch's west edge.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# lane pins on the lane's south edge, followed to the top ports
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cdr_lane"} {
    lappend lanes $inst
  }
}
foreach lane $lanes {
  set lane_bottom [[$lane getBBox] yMin]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [lindex [$iterm getGeometries] 0] layer shape
    if {$shape eq "" || [$shape yMin] != $lane_bottom} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set x [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
      place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x 0] -force_to_die_boundary
    }
  }
}

# clock, reset and test ports in the channels
set channels {}
set boxes [lsort -integer -index 0 [lmap lane $lanes {list [[$lane getBBox] xMin] [[$lane getBBox] xMax]}]]
foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
  lappend channels [list [microns [lindex $left 1]] [microns [lindex $right 0]]]
}
proc place_in_channel {ports channel} {
  lassign $channel x0 x1
  set step [expr {($x1 - $x0) / ([llength $ports] + 1)}]
  set x $x0
  foreach port $ports {
    set x [expr {$x + $step}]
    place_pin -pin_name $port -layer M5 -location [list $x 0] -force_to_die_boundary
  }
}
place_in_channel {rst_core_n clk_core} [lindex $channels 1]
set scan_inputs [lmap port [get_ports scan_in*] {get_full_name $port}]
set scan_outputs [lmap port [get_ports scan_out*] {get_full_name $port}]
place_in_channel [concat scan_en $scan_inputs] [lindex $channels 0]
place_in_channel [concat test_mode $scan_outputs] [lindex $channels 2]

# MIMO bus on the west edge, each pin on the next free track of its layer
# The bus ends at the SRAM row's foot. Pins beside the row would send their
# read data west over the row, where only M6 is free, or through the band
# under it.
lassign $::env(TOP_NOTCH) notch_x notch_y
set bottom $::env(TOP_LANES_TOP)
set top ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "cdr_lane"} {
    set foot [microns [[$inst getBBox] yMin]]
    if {$top eq "" || $foot < $top} {
      set top $foot
    }
  }
}
set mimo [list mimo_valid]
for {set bit 0} {$bit < 768} {incr bit} {
  lappend mimo "mimo_data\[$bit\]"
}
set step [expr {($top - $bottom) / ([llength $mimo] + 1)}]
set y $bottom
set last $bottom
foreach port $mimo {
  set layer [expr {[regexp {\[(\d+)\]} $port -> bit] && $bit % 2 ? "M6" : "M4"}]
  set grid [[$block findTrackGrid [$tech findLayer $layer]] getGridY]
  set y [expr {$y + $step}]
  foreach track $grid {
    set track [microns $track]
    if {$track >= $y && $track > $last} {
      break
    }
  }
  set last $track
  place_pin -pin_name $port -layer $layer -location [list 0 $track] -force_to_die_boundary
}

# register port on the notch's west edge, inside the die and below the SRAM
# row, whose east end reaches the notch's edge
# The router takes the notch as a wide obstruction, so a pin that ends on its
# edge touches it, and one 48 nm short of it breaks the 72 nm that M4 keeps
# from wide metal. Each pin ends two M4 pitches (96 nm) short of the edge,
# from which a wire in the notch reaches it.
set pin_inset [expr {2 * [microns [[$tech findLayer M4] getPitch]]}]
set register_port [lmap port [get_ports {cfg_* clk_cfg rst_cfg_n}] {get_full_name $port}]
set grid [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set port_top [expr {[lindex $::env(TOP_SRAM_ROW) 1] - 1.0}]
set step [expr {($port_top - $notch_y) / ([llength $register_port] + 1)}]
set y $notch_y
foreach port $register_port {
  set y [expr {$y + $step}]
  foreach track $grid {
    set track [microns $track]
    if {$track >= $y} {
      break
    }
  }
  place_pin -pin_name $port -layer M4 -location [list [expr {$notch_x - $pin_inset - 0.096}] $track] -pin_size {0.192 0.024}
}
