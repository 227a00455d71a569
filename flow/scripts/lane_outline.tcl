# Lane outline from the synthesized area
#
# The specification's first cut is 66 x 78 um at 56% utilization. We keep its
# aspect ratio and size the core from the netlist, counting each flop at its
# scan twin's size and each asynchronous-reset flop with its scan mux, since
# both are added right after the floorplan.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# cell area after the scan swap
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  } elseif {[string match DFFASRHQN* $name]} {
    set cell_area [expr {$cell_area + [master_area [$db findMaster AO22x1_ASAP7_75t_R]]}]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# taps, port buffers and the placer's repair
set placed_area [expr {$cell_area * $::env(LANE_PLACE_GROWTH)}]
set core_area [expr {$placed_area / ($::env(LANE_UTILIZATION) / 100.0)}]

# core in whole sites and pairs of rows
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_pair [expr {2.0 * [$site getHeight] / $dbu}]
set aspect [expr {78.0 / 66.0}]
set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_pair) * $row_pair}]

# A margin of one row pair leaves room for the pins and the grid's ends.
set margin $row_pair
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Lane outline: cells %.1f um2 (%.1f with placement growth), core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $placed_area $core_width $core_height $die_width $die_height]
