# PHY input hold delay
# The top meets the lane view's hold on the PHY inputs at FF with chains of
# delay cells, and the flow's repair leaves some of them 20 to 40 ps over its
# margin. At SS that surplus costs about 2.2 times as much in the flat
# design's setup, where the budget counts from the lanes' registers. This runs
# on extracted parasitics, so the timer's slack holds once the resized cells'
# nets are routed again.
set block [ord::get_db_block]
set keep $::env(PHY_HOLD_KEEP)
set phy_pins {}
foreach lane_pin [get_pins -of_objects [get_cells -filter "ref_name == cdr_lane" *]] {
  if {[regexp {/(phy_data\[[0-9]+\]|phy_valid)$} [get_full_name $lane_pin]]} {
    lappend phy_pins $lane_pin
  }
}

# Each buffer and delay cell on a pin's chain, from the lane's pin back to
# the port, is tried at the smaller delay-cell sizes, smallest first, and
# kept at the first one whose timed hold slack stays at PHY_HOLD_KEEP (ps) or
# more and whose load still sees an edge of 250 ps or less, the library's
# 320 ps limit with a margin. Cells are resized, never taken out, so every
# net keeps its routed wire.
set smaller {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc worst_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}
set resized 0
foreach lane_pin $phy_pins {
  if {[get_property $lane_pin slack_min] < $keep + 2} {
    continue
  }
  set net [$block findNet [get_full_name [get_nets -of_objects $lane_pin]]]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match {HB*} $master] && ![string match {BUF*} $master]} {
      break
    }
    set cell [get_cells [$inst getName]]
    set load [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/Y]] -filter "direction == input"]
    foreach size [lrange $smaller 0 [expr {[lsearch $smaller $master] - 1}]] {
      replace_cell $cell $size
      if {[get_property $lane_pin slack_min] >= $keep && [worst_slew $load] <= 250} {
        incr resized
        break
      }
      replace_cell $cell $master
    }
    set input_net [[$inst findITerm A] getNet]
    if {[llength [$input_net getBTerms]] > 0} {
      break
    }
    set net $input_net
  }
}
puts "ECO: $resized delay cells on the PHY inputs made smaller"
report_checks -path_delay min -through $phy_pins -format end -group_path_count 5 -digits 1

