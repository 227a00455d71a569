# Clock tree estimates
#
# The platform prices clock wires at 51 ohm/um, and the tree is routed on M5
# and M6 at about 19, so the tree is sized with M5's values.
set_wire_rc -clock -layer M5

# Port buffers keep their size from here on. The kit's delay cells are allowed
# from the tree on, for hold, and the resizer would otherwise swap the output
# buffers for them, which slows the lane's outputs to the top.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Entry gate copies
#
# Each elastic-buffer entry gate drives 264 flops spread over the whole lane,
# which put a subtree of two buffer levels under every gate. The gate is copied
# instead into one gate for each group of about LANE_GATE_GROUP of its flops,
# placed among them, and each copy drives its flops directly, so the gated
# flops sit as deep as the ungated ones. The copies share the gate's enable and
# test pin, so the logic is unchanged. A group is a stretch of a scan chain,
# which the stitch lays through each gate's flops in location order.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(LANE_GATE_CELL)]
set group_size $::env(LANE_GATE_GROUP)
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

source [file join [file dirname [info script]] gate_copies.tcl]
set gated_nets [copy_clock_gates $gates $gate_master $group_size]
set copies $::gate_copies
puts "Entry gates: [llength $gates] gates, $copies copies, [llength $gated_nets] gated nets"
global_connect
detailed_placement

# The copies drive their flops directly, so the tree stops at the gates.
set_cts_config -skip_nets $gated_nets
