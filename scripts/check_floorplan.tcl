# Holds a placed level to its floorplan and scan targets
#
# CHECK_DESIGN names the placed .odb (or a .def, read over the LEFs in
# CHECK_LEFS), and CHECK_CONFIG the level's flow settings. After a metal-only
# change, SPARE_USED may name the file of used spares (plan name and current
# name a line). Every failed check prints FAIL, and the script exits 1 if any did.

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}
proc pass {message} {
  puts "ok: $message"
}

# flow settings
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
set design [dict get $settings DESIGN_NAME]

# placed design
if {[file extension $::env(CHECK_DESIGN)] eq ".def"} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DESIGN)
} else {
  read_db $::env(CHECK_DESIGN)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}
proc box {shape} {
  list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]
}

# area of the union of boxes {x0 y0 x1 y1}, clipped to one box
proc union_area {boxes clip} {
  lassign $clip cx0 cy0 cx1 cy1
  set clipped {}
  set xs [list $cx0 $cx1]
  set ys [list $cy0 $cy1]
  foreach b $boxes {
    lassign $b x0 y0 x1 y1
    set x0 [expr {max($x0, $cx0)}]
    set y0 [expr {max($y0, $cy0)}]
    set x1 [expr {min($x1, $cx1)}]
    set y1 [expr {min($y1, $cy1)}]
    if {$x1 > $x0 && $y1 > $y0} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach b $clipped {
        lassign $b x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# instances by kind
set cell_area 0.0
set macro_area 0.0
set cell_boxes {}
set lane_boxes {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    if {[$master getName] eq "cdr_lane"} {
      lappend lane_boxes [box [$inst getBBox]]
    } else {
      set macro_area [expr {$macro_area + $area}]
      lappend srams $inst
    }
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cell_boxes [box [$inst getBBox]]
  }
}
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [box [$blockage getBBox]]
  }
}

# The top's die is an L whose inner corner opens the notch to the north-east.
set core [box [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set inset [expr {$core_x0 - [microns [[$block getDieArea] xMin]]}]
set outside {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign [lmap value $point {microns $value}] x y
  if {$x > $core_x0 && $x < $core_x1 && $y > $core_y0 && $y < $core_y1} {
    set notch_x $x
    set notch_y $y
    lappend outside [list [expr {$x - $inset}] [expr {$y - $inset}] $core_x1 $core_y1]
  }
}

# utilization over the core less the lane outlines and the keep-outs
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set free_area [expr {$core_area - [union_area [concat $outside $lane_boxes $keepouts] $core]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
set target [dict get $settings [expr {$design eq "cdr_lane" ? "LANE_UTILIZATION" : "TOP_UTILIZATION"}]]
set message [format "utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, placeable %.0f um2), target %s%% +/- 2" \
  $utilization $cell_area $macro_area $free_area $target]
if {abs($utilization - $target) <= 2.0} {
  pass $message
} else {
  fail $message
}

# keep-outs hold no cells
set intruders 0
foreach cell $cell_boxes {
  foreach keepout [concat $keepouts $lane_boxes] {
    if {[overlaps $cell $keepout]} {
      incr intruders
      break
    }
  }
}
if {$intruders == 0} {
  pass "no cell in the [llength $keepouts] keep-outs or the lane outlines"
} else {
  fail "$intruders cells in keep-outs or lane outlines"
}

# pins by edge
set die [box [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
proc pin_place {bterm} {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      return [list [box $shape] [[$shape getTechLayer] getName]]
    }
  }
  return {}
}
proc edge_of {pin_box} {
  lassign $pin_box x0 y0 x1 y1
  lassign $::die die_x0 die_y0 die_x1 die_y1
  if {abs($y0 - $die_y0) < 0.001} { return south }
  if {abs($y1 - $die_y1) < 0.001} { return north }
  if {abs($x0 - $die_x0) < 0.001} { return west }
  if {abs($x1 - $die_x1) < 0.001} { return east }
  return inner
}

set misplaced {}
set mimo {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set place [pin_place $bterm]
  if {$place eq ""} {
    lappend misplaced "$name (unplaced)"
    continue
  }
  lassign $place pin_box layer
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne [dict get $settings MAX_ROUTING_LAYER]} {
      lappend misplaced "$name (supply on $layer)"
    }
    continue
  }
  set edge [edge_of $pin_box]
  if {$design eq "cdr_lane"} {
    set want [expr {[regexp {^(rclk|phy_rst_n|phy_valid|phy_data\[\d+\]|phy_phase\[\d+\])$} $name] ? "south" : "north"}]
  } elseif {[regexp {^(rclk\d|phy\d_.*)$} $name]} {
    set want south
  } elseif {$name eq "clk_core"} {
    set want south
    lassign [lsort -real -index 0 $lane_boxes] lane0 lane1 lane2 lane3
    lassign $pin_box x0 y0 x1 y1
    if {$x0 < [lindex $lane1 2] || $x1 > [lindex $lane2 0]} {
      lappend misplaced "clk_core (not between lanes 1 and 2)"
    }
  } elseif {[regexp {^mimo_(valid|data\[(\d+)\])$} $name -> field bit]} {
    set want west
    lassign $pin_box x0 y0 x1 y1
    lappend mimo [list [expr {$bit eq "" ? -1 : $bit}] [expr {($y0 + $y1) / 2}] $layer]
  } elseif {[regexp {^(cfg_.*|clk_cfg|rst_cfg_n)$} $name]} {
    set want notch
    lassign $pin_box x0 y0 x1 y1
    # a pin on the notch's west edge may end up to two M4 pitches (96 nm) short of it
    set on_west_side [expr {$x1 <= $notch_x + 0.001 && $notch_x - $x1 < 0.097 && $y0 >= $notch_y - 0.001}]
    set on_south_side [expr {abs($y1 - $notch_y) < 0.001 && $x0 >= $notch_x - 0.001}]
    if {$on_west_side || $on_south_side} {
      set edge notch
    }
  } else {
    set want $edge
  }
  if {$edge ne $want} {
    lappend misplaced "$name ($edge, wants $want)"
  }
}
if {[llength $misplaced] == 0} {
  pass "[llength [$block getBTerms]] pins on their edges"
} else {
  fail "[llength $misplaced] pins off their edges, such as [lrange $misplaced 0 4]"
}

# MIMO bus: valid first, then data in bit order from south to north, even bits on M4, odd on M6
if {$design ne "cdr_lane"} {
  set order [lsort -real -index 1 $mimo]
  set bits [lmap pin $order {lindex $pin 0}]
  set wrong_layer 0
  foreach pin $order {
    lassign $pin bit y layer
    if {$bit >= 0 && $layer ne [expr {$bit % 2 ? "M6" : "M4"}]} {
      incr wrong_layer
    }
  }
  set expected [list -1]
  for {set bit 0} {$bit < 768} {incr bit} {
    lappend expected $bit
  }
  if {$bits eq $expected && $wrong_layer == 0} {
    pass "MIMO pins in bit order on the west edge, even bits on M4 and odd on M6"
  } else {
    fail "MIMO pins out of order or layer ([llength $bits] pins, $wrong_layer on the wrong layer)"
  }

  # the bus below the SRAM row, and each register with its pins' fence
  set row_foot [tcl::mathfunc::min {*}[lmap sram $srams {microns [[$sram getBBox] yMin]}]]
  set highest [tcl::mathfunc::max {*}[lmap pin $order {lindex $pin 1}]]
  if {$highest < $row_foot} {
    pass [format "MIMO pins below the SRAM row's foot (highest at y = %.2f, foot at %.2f um)" $highest $row_foot]
  } else {
    fail [format "MIMO pins reach y = %.2f um, above the SRAM row's foot at %.2f" $highest $row_foot]
  }
  # Each register stands beside its own run of 64 pins, within a micron of
  # the run's height and 15 um of the west edge, as the placement's fences
  # put it; the routed database no longer holds the fences.
  set run_low {}
  set run_high {}
  foreach pin $order {
    lassign $pin bit y layer
    if {$bit < 0} {
      continue
    }
    set run [expr {$bit / 64}]
    if {![dict exists $run_low $run] || $y < [dict get $run_low $run]} {
      dict set run_low $run $y
    }
    if {![dict exists $run_high $run] || $y > [dict get $run_high $run]} {
      dict set run_high $run $y
    }
  }
  set beside 0
  set away {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_deskew\.mimo_data\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
      continue
    }
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    set run [expr {$bit / 64}]
    set y [expr {($y0 + $y1) / 2}]
    if {[dict exists $run_low $run] && $y >= [dict get $run_low $run] - 1.0 && $y <= [dict get $run_high $run] + 1.0
        && $x1 <= $die_x0 + 15.0} {
      incr beside
    } else {
      lappend away [$inst getName]
    }
  }
  if {$beside == 768 && [llength $away] == 0} {
    pass "768 MIMO registers beside their own runs of pins"
  } else {
    fail "$beside MIMO registers beside their runs of pins, [llength $away] away, such as [lrange $away 0 2]"
  }
}

# macros face R0 or MY only
set turned {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 MY}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
if {[llength $turned] == 0} {
  pass "every macro at R0 or MY"
} else {
  fail "macros turned: $turned"
}

# SRAMs in face-to-face pairs with a free pin channel between them
if {[llength $srams] > 0} {
  set unpaired 0
  foreach sram $srams {
    set sram_box [box [$sram getBBox]]
    lassign $sram_box x0 y0 x1 y1
    set pin_x [expr {[$sram getOrient] eq "R0" ? $x0 : $x1}]
    set partner 0
    foreach other $srams {
      lassign [box [$other getBBox]] ox0 oy0 ox1 oy1
      set other_pin_x [expr {[$other getOrient] eq "R0" ? $ox0 : $ox1}]
      if {$other ne $sram && abs($oy0 - $y0) < 0.001 && [$other getOrient] ne [$sram getOrient]
          && abs($other_pin_x - $pin_x) <= 12.0 && abs($other_pin_x - $pin_x) > 0.001} {
        set channel [list [expr {min($pin_x, $other_pin_x)}] $y0 [expr {max($pin_x, $other_pin_x)}] $y1]
        set covered [union_area $keepouts $channel]
        if {$covered >= 0.99 * ([lindex $channel 2] - [lindex $channel 0]) * ($y1 - $y0)} {
          set partner 1
        }
      }
    }
    if {!$partner} {
      incr unpaired
    }
  }
  if {$unpaired == 0} {
    pass "[llength $srams] SRAMs in face-to-face pairs around kept-out pin channels"
  } else {
    fail "$unpaired SRAMs without a facing partner across a kept-out pin channel"
  }
}

# lanes in one row on the south edge, with kept-out channels of 12 um or less
if {[llength $lane_boxes] > 0} {
  set lanes [lsort -real -index 0 $lane_boxes]
  set problems {}
  if {[llength $lanes] != 4} {
    lappend problems "[llength $lanes] lanes"
  }
  foreach left [lrange $lanes 0 end-1] right [lrange $lanes 1 end] {
    set gap [expr {[lindex $right 0] - [lindex $left 2]}]
    set channel [list [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $left 3]]
    if {$gap > 12.0 || $gap <= 0} {
      lappend problems [format "channel of %.2f um" $gap]
    } elseif {[union_area $keepouts $channel] < 0.99 * $gap * ([lindex $left 3] - [lindex $left 1])} {
      lappend problems [format "channel at x = %.2f not kept out" [lindex $left 2]]
    }
    if {abs([lindex $left 1] - [lindex $right 1]) > 0.001} {
      lappend problems "lanes not in one row"
    }
  }
  if {[llength $problems] == 0} {
    pass "four lanes in a row with kept-out channels of 12 um or less"
  } else {
    fail "lane row: $problems"
  }
}

# routing layers
set top_layer [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_layer} {
        lappend above [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {[$shape isVia]} {
        continue
      }
      if {[$layer getRoutingLevel] > $top_layer} {
        lappend above "[$net getName] on [$layer getName]"
      }
    }
  }
}
set block_top [$block getMaxRoutingLayer]
if {$block_top > $top_layer} {
  lappend above "block's routing limit at level $block_top"
}
if {[llength $above] == 0} {
  pass "pins, grid and routing limit within [dict get $settings MAX_ROUTING_LAYER]"
} else {
  fail "[llength $above] shapes above [dict get $settings MAX_ROUTING_LAYER], such as [lrange [lsort -unique $above] 0 4]"
}

# scan: every flop outside the synchronizers and the spare clusters is a scan
# flop or has a scan mux
proc is_synchronizer {name} {
  expr {[regexp {(^|[./])u_sync_[^./]*[./](stage1|q)(\\?[\[$]|$)} $name]
    || [regexp {(^|[./])u_rst_[^./]*[./]} $name]}
}
# the cell behind a net, looking through the buffers that repair put in
proc data_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return [data_driver [[$inst findITerm A] getNet]]
      }
      return [$inst getName]
    }
  }
  return ""
}

# used spares by current name, taken as text to keep odb's escaped brackets
set used_spares [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  if {[catch {open $::env(SPARE_USED)} file]} {
    fail "cannot read SPARE_USED ($::env(SPARE_USED))"
  } else {
    foreach line [split [read $file] "\n"] {
      set line [string trim $line]
      if {$line eq "" || [string match #* $line]} {
        continue
      }
      if {[regexp {^(spare_\S+)\s+(\S+)$} $line -> spare current]} {
        dict set used_spares $current $spare
      } else {
        fail "[file tail $::env(SPARE_USED)]: '$line' is not a spare and its current name"
      }
    }
    close $file
  }
}

set scan_flops 0
set muxed 0
set plain {}
set synchronizers 0
set spare_flops 0
set used_spare_flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} {
    continue
  }
  # Spare flops stay off the chains, used ones too, and the spare report judges them.
  if {[dict exists $used_spares $name]} {
    incr used_spare_flops
  } elseif {[string match spare_* $name]} {
    incr spare_flops
  } elseif {[is_synchronizer $name]} {
    incr synchronizers
    if {[string match SDF* $master] || [$block findInst "${name}_scan_mux"] ne "NULL"} {
      lappend plain "$name (synchronizer put on a chain)"
    }
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFFASRHQN* $master]} {
    set driver [data_driver [[$inst findITerm D] getNet]]
    if {[string match *_scan_mux $driver]} {
      incr muxed
    } else {
      lappend plain $name
    }
  } else {
    lappend plain $name
  }
}
if {[dict size $used_spares] == 0} {
  set message "$scan_flops SDFH scan flops, $muxed reset flops behind a scan mux, $synchronizers synchronizer stages and $spare_flops spare flops plain"
} else {
  set message "$scan_flops SDFH scan flops, $muxed reset flops behind a scan mux, $synchronizers synchronizer stages, $spare_flops free spare flops plain and $used_spare_flops used spare flops plain, on no chain"
}
if {[llength $plain] == 0 && $scan_flops > 0} {
  pass $message
} else {
  fail "$message, [llength $plain] flops left out, such as [lrange $plain 0 4]"
}

# scan chains: traced from each scan_in port to its scan_out through the
# buffers and delay cells that repair puts in
proc driver_cell {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
proc clock_port {net} {
  if {[llength [$net getBTerms]] > 0} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  set driver [driver_cell $net]
  if {$driver eq "NULL"} {
    return ""
  }
  set master [[$driver getMaster] getName]
  if {[string match ICG* $master]} {
    return [clock_port [[$driver findITerm CLK] getNet]]
  } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
    return [clock_port [[$driver findITerm A] getNet]]
  }
  return ""
}

# scan inputs and scan_out ports that a net reaches through buffers and the
# inverter pairs of repair, each with the inverters passed
proc scan_loads {net {inverters 0}} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName] $inverters]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend loads [list flop $inst $inverters]
    } elseif {[string match *_scan_mux [$inst getName]] && $pin eq "B1"} {
      set flop [[ord::get_db_block] findInst [string range [$inst getName] 0 end-9]]
      lappend loads [list flop $flop $inverters]
    } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
      set loads [concat $loads [scan_loads [[$inst findITerm Y] getNet] $inverters]]
    } elseif {[string match INV* $master] && $pin eq "A"} {
      set loads [concat $loads [scan_loads [[$inst findITerm Y] getNet] [expr {$inverters + 1}]]]
    }
  }
  return $loads
}

# each level's own chains, a lane's eight on rclk and two on clk_core unless
# the settings name them from SCAN_FIRST_CHAIN on
set chain_domains {rclk rclk rclk rclk rclk rclk rclk rclk clk_core clk_core}
set first_chain 0
if {[dict exists $settings SCAN_CHAIN_DOMAINS]} {
  set chain_domains [dict get $settings SCAN_CHAIN_DOMAINS]
  set first_chain [dict get $settings SCAN_FIRST_CHAIN]
}
if {[llength $chain_domains] > 0} {
  set chain_problems {}
  set on_chain [dict create]
  set chain_report {}
  set worst_mean_step 0.0
  for {set chain $first_chain} {$chain < $first_chain + [llength $chain_domains]} {incr chain} {
    set domain [lindex $chain_domains [expr {$chain - $first_chain}]]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      lappend chain_problems "no scan_in\[$chain\]"
      continue
    }
    set net [$port getNet]
    set length 0
    set inversions 0
    set previous_place ""
    set stitched 0.0
    set ending ""
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend chain_problems "chain $chain splits or stops after $length flops ([llength $loads] scan loads)"
        break
      }
      lassign [lindex $loads 0] kind object inverters
      incr inversions $inverters
      if {$kind eq "port"} {
        set ending $object
        break
      }
      set name [$object getName]
      if {[dict exists $on_chain $name]} {
        lappend chain_problems "$name on chains [dict get $on_chain $name] and $chain"
        break
      }
      dict set on_chain $name $chain
      incr length
      incr inversions
      if {[is_synchronizer $name]} {
        lappend chain_problems "synchronizer stage $name on chain $chain"
      }
      set flop_domain [clock_port [[$object findITerm CLK] getNet]]
      if {$flop_domain ne $domain} {
        lappend chain_problems "$name on $flop_domain in $domain chain $chain"
      }
      set place [box [$object getBBox]]
      if {$previous_place ne ""} {
        set stitched [expr {$stitched + abs([lindex $place 0] - [lindex $previous_place 0]) + abs([lindex $place 1] - [lindex $previous_place 1])}]
      }
      set previous_place $place
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend chain_problems "chain $chain stops at $name"
        break
      }
    }
    if {$ending ne "" && $ending ne "scan_out\[$chain\]"} {
      lappend chain_problems "chain $chain ends at $ending"
    }
    if {$length > 1} {
      set worst_mean_step [expr {max($worst_mean_step, $stitched / ($length - 1))}]
    }
    if {$length > 600} {
      lappend chain_problems "chain $chain holds $length flops"
    }
    lappend chain_report "$chain $domain $length [expr {$inversions % 2 ? {inverted} : {true}}]"
  }

  # every scan flop on a chain
  set off_chain {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {([string match SDFH* $master] || [$block findInst "${name}_scan_mux"] ne "NULL") && ![dict exists $on_chain $name]} {
      lappend off_chain $name
    }
  }
  if {[llength $off_chain] > 0} {
    lappend chain_problems "[llength $off_chain] scan flops on no chain, such as [lrange $off_chain 0 4]"
  }

  # Stitched by location, neighbours sit a few um apart on average; in any
  # order, they would sit about a third of the die's half perimeter apart.
  set step_limit 5.0
  if {$worst_mean_step > $step_limit} {
    lappend chain_problems [format "mean step between chain neighbours %.1f um, over %.1f um" $worst_mean_step $step_limit]
  }
  set message [format "chains (index, domain, flops, output polarity): %s; worst mean step %.1f um" \
    [join $chain_report ", "] $worst_mean_step]
  if {[llength $chain_problems] == 0 && [llength $chain_report] == [llength $chain_domains]} {
    pass $message
  } else {
    fail "$message; [llength $chain_problems] problems, such as [lrange $chain_problems 0 4]"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $design failed $failures checks"
  exit 1
}
puts "check_floorplan: $design passed"
