# Cells that placement would put off the lanes into the south strip
#
# The strip under the lanes holds the PHY ports' buffers and, from the clock
# tree on, the PHY inputs' hold delay. Global placement leaves cells over the
# lanes, and detailed placement then puts those over a lane's lower half into
# the strip: about 60 of the crosstalk stage's and the lane inputs' registers
# and their neighbours, whose pins all lie above the lanes. Each of their
# paths then crossed a lane twice, and the worst setup path of the routed top
# (an input word into the crosstalk stage's half sums) ran so (run 19). After
# global placement every cell in the strip or over a lane that the PHY side
# does not hold there is moved to the same x just above the lanes, where
# detailed placement legalizes it. A cell is held by a net to a port or to a
# lane pin on a lane's lower half, or by a net to a cell that is held; nets
# of more than a few pins (clocks, resets, the scan enable) hold nothing.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the lanes' south and north edges
set lane_north ""
set ::strip_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cdr_lane"} {
    set box [$inst getBBox]
    if {$lane_north eq "" || [$box yMax] > $lane_north} {
      set lane_north [$box yMax]
    }
    if {$::strip_top eq "" || [$box yMin] < $::strip_top} {
      set ::strip_top [$box yMin]
    }
  }
}
if {$lane_north eq ""} {
  error "South strip: no lane found"
}
set strip_top $::strip_top
set fanout_limit 8

# cells in the strip or over a lane
set ::lane_north $lane_north
proc in_strip {inst} {
  lassign [$inst getLocation] x y
  expr {$y < $::lane_north}
}

# cells in the strip, and those that a port or a lane pin in the strip holds
set candidates {}
set held [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed] || ![in_strip $inst]} {
    continue
  }
  lappend candidates $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      dict set held [$inst getName] 1
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {[[$owner getMaster] isBlock]} {
        set box [$other getBBox]
        if {[$box yMax] < $strip_top + ($lane_north - $strip_top) / 2} {
          dict set held [$inst getName] 1
        }
      }
    }
  }
}
# held through nets to held cells, until nothing changes
set changed 1
while {$changed} {
  set changed 0
  foreach inst $candidates {
    if {[dict exists $held [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > $fanout_limit} {
        continue
      }
      foreach other [$net getITerms] {
        if {[dict exists $held [[$other getInst] getName]]} {
          dict set held [$inst getName] 1
          set changed 1
          break
        }
      }
      if {[dict exists $held [$inst getName]]} {
        break
      }
    }
  }
}

set moved 0
set registers 0
set y [expr {$lane_north + round(0.54 * $dbu)}]
foreach inst $candidates {
  if {[dict exists $held [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x old_y
  $inst setLocation $x $y
  incr moved
  if {[[$inst getMaster] isSequential]} {
    incr registers
  }
}
puts "South strip: [llength $candidates] cells in the strip or over the lanes, [dict size $held] held by the PHY side, $moved moved above the lanes ($registers registers)"
