# Global-route congestion where the plan expects it
#
# Two cuts through the gcell grid: the column at the notch's west edge, which
# the nets between the strip and the west block cross on the horizontal
# layers, and the row of gcells just above the lanes, which the nets from the
# lanes' north pins climb on the vertical layers. Usage counts blockages too.

# the nets over the lanes and SRAMs first, so that the figures below count
# their repair
source $::env(TOP_BLOCK_NETS_TCL)

# one whole global route of the stage's last netlist
# The repairs' incremental routes end with a few tracks over that a whole
# route of the same netlist clears.
global_route -congestion_iterations $::env(TOP_FINAL_ROUTE_ITERATIONS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

proc cell_index {lines value} {
  set index 0
  foreach line $lines {
    if {$line > $value} {
      break
    }
    incr index
  }
  expr {max(0, $index - 1)}
}

# the notch's inner corner and the lanes' north edge
set core [$block getCoreArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax]} {
    set notch_x $x
    set notch_y $y
  }
}
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cdr_lane"} {
    lappend lanes [$inst getBBox]
  }
}
set lanes_top [[lindex $lanes 0] yMax]

set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    lappend layers $layer
  }
}

# column at the notch edge, from the lanes' north edge to the notch
set column [cell_index $grid_x $notch_x]
set first_row [cell_index $grid_y [expr {$lanes_top + $dbu / 2}]]
set last_row [cell_index $grid_y [expr {$notch_y - $dbu / 2}]]
set worst 0.0
foreach layer $layers {
  if {[$layer getDirection] ne "HORIZONTAL"} {
    continue
  }
  set capacity 0
  set usage 0
  for {set row $first_row} {$row <= $last_row} {incr row} {
    set cell_capacity [$grid getCapacity $layer $column $row]
    set cell_usage [$grid getUsage $layer $column $row]
    incr capacity [expr {int($cell_capacity)}]
    incr usage [expr {int($cell_usage)}]
    if {$cell_capacity > 0} {
      set worst [expr {max($worst, 100.0 * $cell_usage / $cell_capacity)}]
    }
  }
  puts [format "congestion x = %.2f, y %.2f to %.2f: %s %d of %d tracks (%.0f%%)" \
    [expr {$notch_x / double($dbu)}] [expr {$lanes_top / double($dbu)}] [expr {$notch_y / double($dbu)}] \
    [$layer getName] $usage $capacity [expr {$capacity ? 100.0 * $usage / $capacity : 0}]]
}
puts [format "congestion x = %.2f: fullest gcell %.0f%%" [expr {$notch_x / double($dbu)}] $worst]

# profile along the notch edge, both horizontal signal layers of the plan
set bands {}
for {set row $first_row} {$row <= $last_row} {incr row} {
  set figures {}
  foreach name {M4 M6} {
    set layer [$tech findLayer $name]
    set capacity [$grid getCapacity $layer $column $row]
    lappend figures [expr {$capacity > 0 ? round(100.0 * [$grid getUsage $layer $column $row] / $capacity) : 0}]
  }
  lappend bands [format "%.1f:%s" [expr {[lindex $grid_y $row] / double($dbu)}] [join $figures /]]
}
puts "congestion x = [format %.2f [expr {$notch_x / double($dbu)}]] by y (um: M4/M6 %): [join $bands { }]"

# row just above each lane's north edge, on the vertical layers
set row [cell_index $grid_y [expr {$lanes_top + $dbu / 2}]]
foreach lane [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $lanes] index {0 1 2 3} {
  set worst 0.0
  set capacity 0
  set usage 0
  for {set column [cell_index $grid_x [$lane xMin]]} {$column <= [cell_index $grid_x [expr {[$lane xMax] - $dbu / 2}]]} {incr column} {
    foreach layer $layers {
      if {[$layer getDirection] ne "VERTICAL"} {
        continue
      }
      set cell_capacity [$grid getCapacity $layer $column $row]
      set cell_usage [$grid getUsage $layer $column $row]
      incr capacity [expr {int($cell_capacity)}]
      incr usage [expr {int($cell_usage)}]
      if {$cell_capacity > 0} {
        set worst [expr {max($worst, 100.0 * $cell_usage / $cell_capacity)}]
      }
    }
  }
  puts [format "congestion above lane %d (y = %.2f): vertical layers %d of %d tracks (%.0f%%), fullest gcell %.0f%%" \
    $index [expr {[lindex $grid_y $row] / double($dbu)}] $usage $capacity [expr {100.0 * $usage / $capacity}] $worst]
}

# gcells over capacity anywhere
set over 0
set over_cells 0
for {set column 0} {$column < [llength $grid_x]} {incr column} {
  for {set row 0} {$row < [llength $grid_y]} {incr row} {
    foreach layer $layers {
      set excess [expr {[$grid getUsage $layer $column $row] - [$grid getCapacity $layer $column $row]}]
      if {$excess > 0} {
        set over [expr {$over + $excess}]
        incr over_cells
        if {$over_cells <= 20} {
          puts [format "congestion over: %s at x = %.2f, y = %.2f um, %d over" [$layer getName] \
            [expr {[lindex $grid_x $column] / double($dbu)}] [expr {[lindex $grid_y $row] / double($dbu)}] [expr {int($excess)}]]
        }
      }
    }
  }
}
puts "congestion overflow: $over tracks in $over_cells gcells"
