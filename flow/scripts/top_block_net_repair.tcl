# The top's nets over the lanes and SRAMs, and their repair to the bound
#
# No repeater can stand inside a block, and the router's repair against
# crosstalk is off for the top, so these nets get the ordinary repair against
# the specification's bound alone. Every other net is held for the call, and
# the slew margin brings the library's 320 ps limit down to the bound.

# nets whose route guides run more than a pin's reach over a block
proc nets_over_blocks {block} {
  set dbu [$block getDbUnitsPerMicron]
  set outlines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend outlines [$inst getBBox]
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set run 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach outline $outlines {
        set dx [expr {min([$box xMax], [$outline xMax]) - max([$box xMin], [$outline xMin])}]
        set dy [expr {min([$box yMax], [$outline yMax]) - max([$box yMin], [$outline yMin])}]
        if {$dx > 0 && $dy > 0} {
          set run [expr {$run + max($dx, $dy)}]
        }
      }
    }
    if {$run > 2 * $dbu} {
      lappend nets $net
    }
  }
  return $nets
}

# routed nets whose wires reach more than a pin's reach into a block's
# outline, and whose slew at a pin is above a limit in ps
# The detailed router leaves the guides as they were, so a net that it took
# over a block is found by the box of its wires.
proc routed_nets_over_limit {block limit} {
  set dbu [$block getDbUnitsPerMicron]
  set outlines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend outlines [$inst getBBox]
    }
  }
  set candidates {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || $wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    foreach outline $outlines {
      set dx [expr {min([$box xMax], [$outline xMax]) - max([$box xMin], [$outline xMin])}]
      set dy [expr {min([$box yMax], [$outline yMax]) - max([$box yMin], [$outline yMin])}]
      if {$dx > 0 && $dy > 0 && max($dx, $dy) > 2 * $dbu} {
        lappend candidates $net
        break
      }
    }
  }
  set nets {}
  foreach net $candidates {
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $limit} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# the ordinary repair on those nets alone (or on the nets given), aiming at
# the bound less a margin in percent; returns the number of cells it added
proc repair_nets_over_blocks {block slew_bound run_bound margin {over {}}} {
  set library_slew_limit 320.0
  if {[llength $over] == 0} {
    set over [nets_over_blocks $block]
  }
  set over_names [dict create]
  foreach net $over {
    dict set over_names [$net getName] 1
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $over_names [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set aim [expr {$slew_bound * (1.0 - $margin / 100.0)}]
  set cells_before [llength [$block getInsts]]
  repair_design -slew_margin [expr {100.0 * (1.0 - $aim / $library_slew_limit)}] -max_wire_length $run_bound
  foreach net $held {
    $net setDoNotTouch 0
  }
  set added [expr {[llength [$block getInsts]] - $cells_before}]
  puts [format "Block nets: %d nets over the lanes and SRAMs, repaired to %.0f ps and %.0f um, %d cells added" \
    [llength $over] $aim $run_bound $added]
  return $added
}
