# ECO 2's route with every other wire held
#
# The router moves neighbours of the nets it routes, so in this scratch copy
# every net that the change did not touch becomes special, with its wires as
# special shapes, and only the touched nets are routed, on the change's
# layers. Their wiring is then spliced into the patched design, so every
# other net keeps its wires exactly.

read_db $::env(PATCHED_DB)
set block [ord::get_db_block]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

set handle [open $::env(TOUCHED_NETS)]
set touched [split [string trim [read $handle]] \n]
close $handle
set touched_set {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no touched net $name"
  }
  if {[$net getWire] ne "NULL"} {
    fail "touched net $name still has wires"
  }
  dict set touched_set $name 1
}

# held nets: wires become special shapes of the same net, and a net without
# wires (an open lane output, say) becomes special too, so the router skips it
set shape [odb::dbShape]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched_set [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shape_itr [odb::dbWireShapeItr]
  $shape_itr begin $wire
  while {[$shape_itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        fail "[$net getName] has a generated via, which this step does not hold"
      }
      set via_box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO2 route: $held nets held as $shapes special shapes, [llength $touched] nets to route"

# the change's layers
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
set_routing_layers -clock $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc $::env(ECO_DIR)/route_drc.rpt -verbose 1

set unrouted {}
foreach name $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  fail "touched nets left unrouted: $unrouted"
}
write_def $::env(ROUTED_SCRATCH_DEF)
