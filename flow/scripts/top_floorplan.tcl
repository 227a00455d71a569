# Top macros and keep-outs, then the scan swap
#
# Lanes stand in index order from west to east on the south strip. The SRAMs
# stand along the north edge of the west block in lane order, three to a lane,
# in face-to-face pairs: the west one of a pair is mirrored (MY) so that both
# rows of M4 pins face the shared channel between them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc keep_out {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# lanes
set lanes {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "cdr_lane"} {
    lappend lanes $inst
  } elseif {[$master isBlock]} {
    lappend srams $inst
  }
}
set lanes [lsort -command {apply {{a b} {
  regexp {(\d+)$} [$a getName] -> first
  regexp {(\d+)$} [$b getName] -> second
  expr {$first - $second}
}}} $lanes]
foreach lane $lanes x $::env(TOP_LANE_X) {
  place_macro -macro_name [$lane getName] -location [list $x $::env(TOP_LANE_Y)] -orientation R0 -exact
  $lane setPlacementStatus FIRM
}

# SRAMs by lane and by macro within the lane
proc sram_rank {inst} {
  if {[regexp {g_line\\?\[(\d+)\\?\].*g_ram\\?\[(\d+)\\?\]} [$inst getName] -> line ram]} {
    return [expr {$line * 16 + $ram}]
  }
  return 0
}
set srams [lsort -command {apply {{a b} {expr {[sram_rank $a] - [sram_rank $b]}}}} $srams]
lassign $::env(TOP_SRAM_ROW) x sram_y

# The SRAMs' pins are 24 nm squares on M4, which the router reaches only on an
# M4 track, so the row moves down until its pins lie on the track grid.
set pin_box [[lindex [[[[lindex $srams 0] getMaster] findMTerm {rdata_out[0]}] getMPins] 0] getBBox]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set row_y [expr {round($sram_y * $dbu)}]
foreach track [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY] {
  if {$track - $pin_offset > $row_y} {
    break
  }
  set on_track [expr {$track - $pin_offset}]
}
set sram_y [expr {$on_track / double($dbu)}]
set pin_channel $::env(TOP_SRAM_PIN_CHANNEL)
foreach {west east} $srams {
  set sram_width [microns [[$west getMaster] getWidth]]
  set sram_height [microns [[$west getMaster] getHeight]]
  place_macro -macro_name [$west getName] -location [list $x $sram_y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list [expr {$x + $sram_width + $pin_channel}] $sram_y] \
    -orientation R0 -exact
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
  keep_out [expr {$x + $sram_width}] $sram_y [expr {$x + $sram_width + $pin_channel}] [expr {$sram_y + $sram_height}]
  set x [expr {$x + 2 * $sram_width + $pin_channel}]
}

# write masks, one tie cell to an SRAM
# Every SRAM's 64 write-mask pins are tied high. The tie repair gives each pin
# a tie cell of its own, and since the pin channels hold no rows, those ties
# stand at the row's foot or west of the row, with 64 wires to each SRAM's
# mask pins: through the channel's mouth, or over the west SRAM. One tie for
# all 64 pins joins them along the pin column instead. The net is kept from
# the repairs, which would give each pin its tie again.
set tie_master [lindex $::env(TIEHI_CELL_AND_PORT) 0]
proc tie_driven {net master} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $master} {
      return 1
    }
  }
  return 0
}
set mask_ties_removed 0
foreach sram $srams {
  set mask_tie ""
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![string match {wmask_in*} [[$iterm getMTerm] getName]] || $net eq "NULL" || ![tie_driven $net $tie_master]} {
      continue
    }
    if {$mask_tie eq ""} {
      set mask_tie $net
      continue
    }
    if {$net eq $mask_tie} {
      continue
    }
    $iterm disconnect
    $iterm connect $mask_tie
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach driver [$net getITerms] {
        odb::dbInst_destroy [$driver getInst]
        incr mask_ties_removed
      }
      odb::dbNet_destroy $net
    }
  }
  if {$mask_tie ne ""} {
    $mask_tie setDoNotTouch 1
  }
}
puts "SRAM write masks: [llength $srams] tie cells kept, $mask_ties_removed removed"

# side margins and channels beside the lanes
set die [$block getDieArea]
set width [microns [$die xMax]]
set lane_y $::env(TOP_LANE_Y)
set lanes_top $::env(TOP_LANES_TOP)
set edges [list 0]
foreach lane $lanes {
  set box [$lane getBBox]
  lappend edges [microns [$box xMin]] [microns [$box xMax]]
}
lappend edges $width
foreach {x0 x1} $edges {
  keep_out $x0 $lane_y $x1 $lanes_top
}

# notch: outside the die, and closed to cells and wires all the same
lassign $::env(TOP_NOTCH) notch_x notch_y
set height [microns [$die yMax]]
# The register port's M4 pins end on the notch's edge, so M4 keeps clear of
# them by one line-end spacing, which no M4 track fits in.
keep_out $notch_x $notch_y $width $height
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
    set west [expr {$notch_x + ([$layer getName] eq "M4" ? 0.1 : 0.0)}]
    odb::dbObstruction_create $block $layer [expr {round($west * $dbu)}] [expr {round($notch_y * $dbu)}] \
      [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]
  }
}

source [file join [file dirname [info script]] scan_swap.tcl]
