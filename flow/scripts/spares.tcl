# Spare cells after global placement
#
# Clusters go among the registers of each group of the plan, at centres that a
# k-means of the registers' places gives. Every input lies on one of the
# cluster's own ties, the gates and ties are dont_touch, and the flops stay
# free, since the tree builder stops on a dont_touch sink and must take their
# clock pins.

source $::env(SPARE_PLAN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Global placement can leave registers over a macro, where legalization will
# not keep them, so those places are left out, as are the plan's keep-outs.
proc group_registers {patterns keepouts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach keepout $keepouts {
    lappend macros [lmap value $keepout {expr {round($value * $dbu)}}]
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set covered 0
    foreach box $macros {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found [list $x $y]
        break
      }
    }
  }
  return $found
}

# cluster centres, seeded at quantiles along the longer side
proc cluster_centres {points count} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $sorted [expr {int(([llength $sorted] - 1) * ($k + 0.5) / $count)}]]
  }
  for {set round 0} {$round < 30} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      set best 0
      set best_distance ""
      set k 0
      foreach centre $centres {
        set distance [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
        incr k
      }
      lassign [lindex $sums $best] sum_x sum_y members
      lset sums $best [list [expr {$sum_x + [lindex $point 0]}] [expr {$sum_y + [lindex $point 1]}] [incr members]]
    }
    set moved {}
    foreach sum $sums centre $centres {
      lassign $sum sum_x sum_y members
      lappend moved [expr {$members ? [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]] : $centre}]
    }
    set centres $moved
  }

  # The mean favours dense logic, so each centre then moves to the middle of its
  # members' bounding box, which shortens the longest reach.
  for {set round 0} {$round < 30} {incr round} {
    set boxes [lrepeat $count {}]
    foreach point $points {
      set best 0
      set best_distance ""
      set k 0
      foreach centre $centres {
        set distance [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
        incr k
      }
      set box [lindex $boxes $best]
      if {$box eq ""} {
        set box [list {*}$point {*}$point]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [lindex $point 0])}] [expr {min($y0, [lindex $point 1])}] \
                      [expr {max($x1, [lindex $point 0])}] [expr {max($y1, [lindex $point 1])}]]
      }
      lset boxes $best $box
    }
    set moved {}
    foreach box $boxes centre $centres {
      lappend moved [expr {$box eq "" ? $centre : [list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]}]
    }
    set centres $moved
  }

  # Each centre moves onto its nearest register, so that no cluster starts over a macro.
  lmap centre $centres {
    set nearest [lindex $points 0]
    foreach point $points {
      if {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1]) <
          hypot([lindex $nearest 0] - [lindex $centre 0], [lindex $nearest 1] - [lindex $centre 1])} {
        set nearest $point
      }
    }
    set nearest
  }
}

proc spare_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# one cluster: cells in rows of about 6 um from the centre, legalized later
set row_width [expr {6 * $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set total_cells 0
set total_area 0.0
foreach group $spare_groups {
  lassign $group group_name patterns clusters clocks
  set registers [group_registers $patterns $spare_keepouts]
  if {[llength $registers] < $clusters} {
    utl::error FLW 940 "Spares: group $group_name has [llength $registers] registers for $clusters clusters"
  }
  set index 0
  foreach centre [cluster_centres $registers $clusters] {
    set prefix spare_${group_name}_$index
    lassign $centre centre_x centre_y
    set low_gates [spare_net ${prefix}_lo]
    set low_flops [spare_net ${prefix}_lo_d]
    set high [spare_net ${prefix}_hi]
    set cells {}
    foreach {role master net} [list tielo [dict get $spare_ties tielo] $low_gates tielo_d [dict get $spare_ties tielo] $low_flops \
                                     tiehi [dict get $spare_ties tiehi] $high] {
      set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
      [$tie findITerm [expr {$role eq "tiehi" ? "H" : "L"}]] connect $net
      $tie setDoNotTouch 1
      lappend cells $tie
    }
    foreach {kind master count} $spare_mix {
      for {set n 0} {$n < $count} {incr n} {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind$n]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set pin [[$iterm getMTerm] getName]
          if {$kind eq "dff"} {
            switch $pin {
              CLK { $iterm connect [[$block findBTerm [lindex $clocks $n]] getNet] }
              D { $iterm connect $low_flops }
              default { $iterm connect $high }
            }
          } else {
            $iterm connect $low_gates
          }
        }
        if {$kind ne "dff"} {
          $inst setDoNotTouch 1
        }
        lappend cells $inst
      }
    }
    foreach net [list $low_gates $low_flops $high] {
      $net setDoNotTouch 1
    }

    set x 0
    set y 0
    foreach inst $cells {
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $row_width} {
        set x 0
        incr y $row_height
      }
      $inst setLocation [expr {$centre_x - $row_width / 2 + $x}] [expr {$centre_y + $y}]
      $inst setPlacementStatus PLACED
      incr x $width
      set total_area [expr {$total_area + double($width) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    }
    incr total_cells [llength $cells]
    puts [format "Spares: %s at %.2f %.2f um, %d cells among %d registers" $prefix \
      [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] [llength $cells] [llength $registers]]
    incr index
  }
}
global_connect
puts [format "Spares: %d cells, %.1f um2" $total_cells $total_area]
