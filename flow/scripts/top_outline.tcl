# Top outline from the lane size and the synthesized area
#
# The die is an L. Four lanes stand in a row on a south strip, with kept-out
# channels and side margins beside them. Above them the west block holds the
# SRAM row and reaches the north edge, while the strip under the notch stays
# TOP_STRIP_HEIGHT tall. The notch's west edge is moved, and the west block
# grown past TOP_WEST_EDGE only once the notch stands above lanes 2 and 3, so
# that the placeable area (the core less lanes, channels, margins and SRAM pin
# channels) carries the top's cells and SRAMs at TOP_UTILIZATION.

# the router's own placement settings, kept apart with the other tool files
# and read before the floorplan's first repair
if {[info exists ::env(PLACE_SETTINGS_TCL)]} {
  source $::env(PLACE_SETTINGS_TCL)
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_pair [expr {2 * [microns [$site getHeight]]}]
proc snap {length step} {
  expr {ceil($length / $step - 1e-6) * $step}
}

# macros and cell area after the scan swap
set cell_area 0.0
set sram_area 0.0
set srams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {$name eq "cdr_lane"} {
    set lane_width [microns [$master getWidth]]
    set lane_height [microns [$master getHeight]]
  } elseif {[$master isBlock]} {
    set sram_width [microns [$master getWidth]]
    set sram_height [microns [$master getHeight]]
    set sram_area [expr {$sram_area + $area}]
    incr srams
  } else {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
      set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
      set area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
    } elseif {[string match DFFASRHQN* $name]} {
      set mux [$db findMaster AO22x1_ASAP7_75t_R]
      set area [expr {$area + [microns [$mux getWidth]] * [microns [$mux getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
}

# fixed sizes
# The lanes' pins are M5 wires 24 nm wide, which the router reaches only on
# the top's M5 tracks, so every lane stands on a whole number of M5 pitches.
set pin_pitch [microns [[[$db getTech] findLayer M5] getPitch]]
set margin [snap $::env(TOP_SIDE_MARGIN) $pin_pitch]
set channel [expr {[snap [expr {$lane_width + $::env(TOP_LANE_CHANNEL)}] $pin_pitch] - $lane_width}]
set south [snap $::env(TOP_SOUTH_STRIP) $row_pair]
set strip [snap $::env(TOP_STRIP_HEIGHT) $row_pair]
set pin_channel $::env(TOP_SRAM_PIN_CHANNEL)
set sram_west [snap $::env(TOP_SRAM_ROW_WEST) $site_width]
set width [expr {2 * $margin + 4 * $lane_width + 3 * $channel}]
set lanes_top [expr {$south + $lane_height}]
set pairs [expr {$srams / 2}]
set sram_row_end [expr {$sram_west + $pairs * (2 * $sram_width + $pin_channel)}]
set pin_channel_area [expr {$pairs * $pin_channel * $sram_height}]

# placeable area needed, with the core one row pair inside the die
set needed [expr {($cell_area * $::env(TOP_PLACE_GROWTH) + $sram_area) / ($::env(TOP_UTILIZATION) / 100.0)}]
set inset $row_pair
set core_width [expr {$width - 2 * $inset}]
proc placeable {notch_x west_edge} {
  upvar core_width core_width south south inset inset width width strip strip pin_channel_area pin_channel_area
  expr {$core_width * ($south + $west_edge - 2 * $inset) - ($width - $notch_x) * ($west_edge - $strip) - $pin_channel_area}
}

# notch edge at the smallest west block first, then the west block grows
set west_edge [snap $::env(TOP_WEST_EDGE) $row_pair]
set notch_x [expr {$width - ([placeable $width $west_edge] - $needed) / ($west_edge - $strip)}]
set lane2_x [expr {$margin + 2 * ($lane_width + $channel)}]
set notch_x_max [expr {max($sram_row_end, $lane2_x)}]
if {$notch_x < $sram_row_end} {
  set notch_x $sram_row_end
  puts "Top outline: the SRAM row sets the notch edge, so the top stays below its utilization target"
} elseif {$notch_x > $notch_x_max} {
  set notch_x $notch_x_max
  set base [expr {$core_width * ($south - 2 * $inset) + ($width - $notch_x) * $strip - $pin_channel_area}]
  set west_edge [snap [expr {($needed - $base) / ($notch_x - 2 * $inset)}] $row_pair]
}
set notch_x [snap $notch_x $site_width]

# The outline is frozen once released: TOP_OUTLINE_LOCK gives the notch's
# west edge and the west block's height (um), which then stand whatever the
# synthesized area.
if {[info exists ::env(TOP_OUTLINE_LOCK)] && $::env(TOP_OUTLINE_LOCK) ne ""} {
  lassign $::env(TOP_OUTLINE_LOCK) notch_x west_edge
  puts [format "Top outline: locked at notch x = %.3f um, west edge %.3f um" $notch_x $west_edge]
}
set height [expr {$lanes_top + $west_edge}]
set notch_y [expr {$lanes_top + $strip}]

# The core is the same L one row pair inside the die, so that the outermost
# rails get their vias to the straps.
set outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set ::env(DIE_AREA) [lmap value $outline {format %.3f $value}]
set core [list $inset $inset [expr {$width - $inset}] $inset [expr {$width - $inset}] [expr {$notch_y - $inset}] \
  [expr {$notch_x - $inset}] [expr {$notch_y - $inset}] [expr {$notch_x - $inset}] [expr {$height - $inset}] \
  $inset [expr {$height - $inset}]]
set ::env(CORE_AREA) [lmap value $core {format %.3f $value}]

# for the floorplan and pin scripts of this step
set ::env(TOP_LANE_X) [lmap lane {0 1 2 3} {format %.3f [expr {$margin + $lane * ($lane_width + $channel)}]}]
set ::env(TOP_LANE_Y) [format %.3f $south]
set ::env(TOP_LANES_TOP) [format %.3f $lanes_top]
set ::env(TOP_NOTCH) [format "%.3f %.3f" $notch_x $notch_y]
set ::env(TOP_SRAM_ROW) [format "%.3f %.3f" $sram_west [expr {$height - $inset - $sram_height}]]

set placeable [placeable $notch_x $west_edge]
puts [format "Top outline: %.3f x %.3f um, notch from x = %.3f y = %.3f, west edge %.3f um" \
  $width $height $notch_x $notch_y $west_edge]
puts [format "Top outline: cells %.0f um2 (%.0f with placement growth), SRAMs %.0f um2, placeable %.0f um2, %.1f%%" \
  $cell_area [expr {$cell_area * $::env(TOP_PLACE_GROWTH)}] $sram_area $placeable \
  [expr {100.0 * ($cell_area * $::env(TOP_PLACE_GROWTH) + $sram_area) / $placeable}]]
