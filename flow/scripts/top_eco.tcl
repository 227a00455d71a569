# Repair of the routed top: electrical misses, the nets over the blocks, the
# PHY inputs' surplus hold delay, and the setup and hold that routing moved
#
# Run 06's sign-off read two pins over the 320 ps slew limit at SS, on a 73 um
# wire of test_mode from the south strip up the lane channel, which a delay
# cell (HB1xp67) drove. Here the design is timed with its own extracted
# parasitics and without case analysis, and only the nets that a round
# touched are routed again. A second round mends what the first one's routing
# moved.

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

proc touched_nets {block before} {
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

# The router keeps a touched net's old wires, so the nets of every new, moved
# or resized cell lose theirs and are routed anew, and the result is timed on
# fresh parasitics.
proc route_round {block before extra round} {
  detailed_placement
  check_placement -verbose
  set touched [touched_nets $block $before]
  foreach net [dict values $extra] {
    dict set touched [$net getName] $net
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: round $round routes [dict size $touched] nets again"
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -save_guide_updates -verbose 1
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_DIR)/round$round.spef
  read_spef -corner slow $::env(ECO_DIR)/round$round.spef
  read_spef -corner fast $::env(ECO_DIR)/round$round.spef
  report_worst_slack -max
  report_worst_slack -min
}

# first round: electrical misses and setup
remove_fillers
set before [placement_state $block]
global_route -start_incremental
set_dont_use [get_lib_cells */HB*]
# Sign-off's own extraction read that net's slew about 10% above this one,
# so slew and capacitance are repaired with 20% in hand.
repair_design -slew_margin 20 -cap_margin 20 -verbose
source [file join [file dirname [info script]] top_block_net_repair.tcl]
repair_nets_over_blocks $block $::env(BLOCK_NET_SLEW) $::env(BLOCK_NET_RUN) $::env(BLOCK_NET_MARGIN)
# the router's own settings for the ECO's repairs, kept apart with the other
# tool files: the rate for area at which the repair sizes the cells of these
# paths
if {[info exists ::env(ECO_SETTINGS_TCL)]} {
  source $::env(ECO_SETTINGS_TCL)
}
# Sign-off read the worst setup path 2.3 ps below this timer, and the later
# rounds' routing moved it by a few ps more: at 5 ps in hand sign-off read
# +3.2 ps (run 18, trial 18e), so 12 ps are kept.
repair_timing -setup -setup_margin 12 -verbose
route_round $block $before {} 1

# second round: the PHY inputs' surplus hold delay, on the first round's wires
set before [placement_state $block]
global_route -start_incremental
source [file join [file dirname [info script]] top_phy_hold_trim.tcl]
route_round $block $before {} 2

# third round, where the second one's routing left setup or hold short, or
# routed a net over a block again so that it came near the bound
# Those nets alone are repaired to half the bound, so that few other wires move.
set near_bound [routed_nets_over_limit $block [expr {0.9 * $::env(BLOCK_NET_SLEW)}]]
puts "ECO: [llength $near_bound] nets over the blocks within 10% of the bound after round 2"
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 || [llength $near_bound] > 0} {
  set before [placement_state $block]
  global_route -start_incremental
  if {[llength $near_bound] > 0} {
    repair_nets_over_blocks $block $::env(BLOCK_NET_SLEW) $::env(BLOCK_NET_RUN) 50 $near_bound
  }
  # Hold is repaired to 1 ps only: a buffer on a PHY input adds about three
  # times as much delay at SS as at FF, where the flat design's setup counts
  # from the lanes' registers. At 3 ps the flat design missed setup at SS by
  # 1.3 ps on two PHY inputs (run 18). A pin that this round's own routing
  # leaves short is mended by the last round below.
  repair_timing -hold -hold_margin 1 -hold_missed_only -verbose
  repair_timing -setup -setup_margin 2 -verbose
  route_round $block $before {} 3
}

# fourth round, where the third one's routing took a net over a block near the
# bound again (a BUFx3 net at 117.7 ps in run 16)
set near_bound [routed_nets_over_limit $block [expr {0.9 * $::env(BLOCK_NET_SLEW)}]]
puts "ECO: [llength $near_bound] nets over the blocks within 10% of the bound after the last round"
if {[llength $near_bound] > 0} {
  set before [placement_state $block]
  global_route -start_incremental
  repair_nets_over_blocks $block $::env(BLOCK_NET_SLEW) $::env(BLOCK_NET_RUN) 50 $near_bound
  route_round $block $before {} 4
}

# last round, where the later routing left hold short: the few pins that
# miss, at 1 ps (trial 18e's third round left a PHY pin at -0.8 ps)
if {[sta::worst_slack_cmd min] < 0} {
  puts "ECO: hold [format %.2f [sta::worst_slack_cmd min]] ps after the rounds above"
  set before [placement_state $block]
  global_route -start_incremental
  repair_timing -hold -hold_margin 1 -hold_missed_only -verbose
  route_round $block $before {} 5
}

# fill and supplies, as the flow leaves them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The placement is final, so the MIMO fences go. OpenROAD's own
# check_placement stops with a range error on a database that holds any of
# them, and sign-off's legality check runs it.
foreach group [$block getGroups] {
  if {[string match mimo_path_* [$group getName]]} {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[string match mimo_fence_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}
puts "ECO: MIMO fences left out of the routed database, [llength [$block getRegions]] regions remain"

puts "ECO after:"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

write_db $::env(ECO_DB)
