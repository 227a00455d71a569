# MIMO output registers beside their pins
#
# Each SRAM's 64 read-data bits leave the west edge as one run of pins. The
# placer pulled their registers up towards the SRAM row, so the read data of
# half the row turned west in the one band under it. Each run's registers are
# kept in a fence on the west edge that spans the run's own pins, so that
# every read-data wire turns west at the height of its pin. The cells between
# a register and its pin (its output inverter, then the port buffer) join the
# fence too, or each bit would cross the fence's edge three times. Before
# global placement the hook makes the fences, and before detailed placement
# it adds the cells that the port buffering and repairs put on those paths.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bits_per_sram 64

# cells from each pin back to its register
proc mimo_path {bterm} {
  set cells {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength $cells] > 8} {
      return {}
    }
    lappend cells $driver
    if {[[$driver getMaster] isSequential]} {
      return $cells
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

array set paths {}
array set pin_low {}
array set pin_high {}
foreach bterm [$block getBTerms] {
  if {![regexp {^mimo_data\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set sram [expr {$bit / $bits_per_sram}]
  set path [mimo_path $bterm]
  if {$path eq ""} {
    error "MIMO fences: no register behind [$bterm getName]"
  }
  lappend paths($sram) {*}$path
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![info exists pin_low($sram)] || $y < $pin_low($sram)} {
    set pin_low($sram) $y
  }
  if {![info exists pin_high($sram)] || $y > $pin_high($sram)} {
    set pin_high($sram) $y
  }
}
set srams [lsort -integer [array names paths]]
if {[llength $srams] == 0} {
  error "MIMO fences: no MIMO pins"
}

# fences, once, on row boundaries from half way to the neighbouring runs
if {[$block findRegion mimo_fence_[lindex $srams 0]] eq "NULL"} {
  set row_site [[lindex [$block getRows] 0] getSite]
  set row_height [$row_site getHeight]
  set site_width [$row_site getWidth]
  set core [$block getCoreArea]
  set west [$core xMin]
  set port_buffer [[ord::get_db] findMaster $::env(TOP_MIMO_PORT_BUFFER)]
  set buffer_area [expr {double([$port_buffer getWidth]) * [$port_buffer getHeight]}]
  proc on_row {y row_height core} {
    expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}
  }
  set by_height [lmap pair [lsort -integer -index 0 [lmap sram $srams {list $pin_low($sram) $sram}]] {lindex $pair 1}]
  foreach sram $by_height {
    set index [lsearch $by_height $sram]
    set below [lindex $by_height [expr {$index - 1}]]
    set above [lindex $by_height [expr {$index + 1}]]
    set low [expr {$index == 0 ? $pin_low($sram) - $row_height : ($pin_low($sram) + $pin_high($below)) / 2}]
    set high [expr {$above eq "" ? $pin_high($sram) + $row_height : ($pin_high($sram) + $pin_low($above)) / 2}]
    set low [on_row $low $row_height $core]
    set high [on_row $high $row_height $core]

    # the paths' cells, with one port buffer a pin still to come
    set area [expr {$bits_per_sram * $buffer_area}]
    foreach inst $paths($sram) {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set width [expr {$area / ($high - $low) / $::env(TOP_MIMO_FENCE_DENSITY)}]
    set east [expr {$west + int(ceil($width / $site_width)) * $site_width}]

    set region [odb::dbRegion_create $block mimo_fence_$sram]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $west $low $east $high
    odb::dbGroup_create $region mimo_path_$sram
    puts [format "MIMO fence %d: x %.3f to %.3f, y %.3f to %.3f um" $sram [expr {double($west) / $dbu}] \
      [expr {double($east) / $dbu}] [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
  }
}

# every cell on the paths joins its fence's group
set joined 0
foreach sram $srams {
  set group [$block findGroup mimo_path_$sram]
  foreach inst $paths($sram) {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr joined
    }
  }
}
puts "MIMO fences: $joined cells joined, [llength [array names paths]] fences"
