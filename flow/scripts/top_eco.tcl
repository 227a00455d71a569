# ECO on the routed top: slew, capacitance and fanout misses that the flow's
# repairs left
#
# Run 06's sign-off read two pins over the 320 ps slew limit at SS, on a 73 um
# wire of test_mode from the south strip up the lane channel, which a delay
# cell (HB1xp67) drove. Here the design is timed with its own extracted
# parasitics and without case analysis, repaired with the delay cells barred,
# and only the nets that the repair touched are routed again.

# libraries and the routed database
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Case analysis holds test_mode, so the timer gives its nets no slew and the
# repairs never saw them. Sign-off judges their slew all the same.
unset_case_analysis [get_ports test_mode]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15

# extracted parasitics for both corners, which share one set of rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_DIR)/routed.spef
read_spef -corner slow $::env(ECO_DIR)/routed.spef
read_spef -corner fast $::env(ECO_DIR)/routed.spef

puts "ECO before:"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# every cell as it stands, to find what the repair changes
proc placement_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# repair
remove_fillers
set before [placement_state $block]
global_route -start_incremental
set_dont_use [get_lib_cells */HB*]
# Sign-off's own extraction read that net's slew about 10% above this one,
# so slew and capacitance are repaired with 20% in hand.
repair_design -slew_margin 20 -cap_margin 20 -verbose
detailed_placement
check_placement -verbose

# The router keeps a touched net's old wires, so the nets of every new, moved
# or resized cell lose theirs and are routed anew.
set touched {}
set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $cells cells new, moved or resized, [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -save_guide_updates -verbose 1

# fill and supplies, as the flow leaves them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# the result, timed again on fresh parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_DIR)/eco.spef
read_spef -corner slow $::env(ECO_DIR)/eco.spef
read_spef -corner fast $::env(ECO_DIR)/eco.spef
puts "ECO after:"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

write_db $::env(ECO_DB)
