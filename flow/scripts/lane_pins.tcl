# Lane pins
#
# The PHY side (samples, valid, reset, rclk and phase code) faces south, and
# every pin toward the top, clk_core included, faces north. Both clocks enter
# at the middle of their edge, so that each tree starts centred.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set south_edge [expr {[$die yMin] / double($dbu)}]
set north_edge [expr {[$die yMax] / double($dbu)}]

set south_pins {}
set north_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(rclk|phy_rst_n|phy_valid|phy_data\[\d+\]|phy_phase\[\d+\])$} $name]} {
    lappend south_pins $name
  } elseif {$name ni {clk_core rclk}} {
    lappend north_pins $name
  }
}

place_pin -pin_name rclk -layer $::env(IO_PLACER_V) -location [list $middle $south_edge] -force_to_die_boundary
place_pin -pin_name clk_core -layer $::env(IO_PLACER_V) -location [list $middle $north_edge] -force_to_die_boundary

set_io_pin_constraint -pin_names [lsearch -all -inline -not $south_pins rclk] -region bottom:*
set_io_pin_constraint -pin_names $north_pins -region top:*
