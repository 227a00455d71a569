# One whole global route of a routed top at its flow's settings, and the
# gcells that it leaves over capacity

read_db $::env(OVERFLOW_DB)
set block [ord::get_db_block]

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the router's own settings, kept apart with the other tool files
if {[info exists ::env(ROUTER_SETTINGS_TCL)]} {
  source $::env(ROUTER_SETTINGS_TCL)
}
global_route -allow_congestion -verbose

set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set dbu [$block getDbUnitsPerMicron]
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers $layer
  }
}
set over 0
set over_cells 0
for {set column 0} {$column < [llength $grid_x]} {incr column} {
  for {set row 0} {$row < [llength $grid_y]} {incr row} {
    foreach layer $layers {
      set excess [expr {[$grid getUsage $layer $column $row] - [$grid getCapacity $layer $column $row]}]
      if {$excess > 0} {
        set over [expr {$over + $excess}]
        incr over_cells
        puts [format "congestion over: %s at x = %.2f, y = %.2f um, %d over" [$layer getName] \
          [expr {[lindex $grid_x $column] / double($dbu)}] [expr {[lindex $grid_y $row] / double($dbu)}] [expr {int($excess)}]]
      }
    }
  }
}
puts "congestion overflow: [expr {int($over)}] tracks in $over_cells gcells"
