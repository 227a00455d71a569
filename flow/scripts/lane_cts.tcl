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

# the flop whose output feeds this flop's scan input, through buffers and
# inverters
proc chain_previous {inst} {
  set input [$inst findITerm SI]
  if {$input eq "NULL"} {
    return ""
  }
  set net [$input getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set owner [$driver getInst]
    if {[regexp {^(BUF|HB|INV)} [[$owner getMaster] getName]]} {
      set net [[$owner findITerm A] getNet]
      continue
    }
    return $owner
  }
  return ""
}

set copies 0
set gated_nets {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set flops {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend flops [list $iterm $x $y]
    }
  }

  # groups of about the same count, cut from the gate's flops in scan chain
  # order, so that chain neighbours share a copy and a chain changes subtree
  # only where a group ends
  set members [dict create]
  foreach flop $flops {
    dict set members [[lindex $flop 0] getInst] $flop
  }
  set next_of [dict create]
  set has_previous [dict create]
  foreach inst [dict keys $members] {
    set previous [chain_previous $inst]
    if {$previous ne "" && [dict exists $members $previous]} {
      dict set next_of $previous $inst
      dict set has_previous $inst 1
    }
  }
  set ordered {}
  foreach inst [dict keys $members] {
    if {[dict exists $has_previous $inst]} {
      continue
    }
    for {set at $inst} {$at ne ""} {set at [expr {[dict exists $next_of $at] ? [dict get $next_of $at] : ""}]} {
      lappend ordered [dict get $members $at]
    }
  }
  if {[llength $ordered] != [llength $flops]} {
    utl::error FLW 930 "Entry gates: [$gate getName] has [llength $flops] flops, [llength $ordered] in chain order"
  }
  set groups [expr {max(1, int(round(double([llength $ordered]) / $group_size)))}]
  set per_group [expr {int(ceil(double([llength $ordered]) / $groups))}]
  set clusters {}
  for {set group 0} {$group < $groups} {incr group} {
    set part [lrange $ordered [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
    if {[llength $part] > 0} {
      lappend clusters $part
    }
  }

  set index 0
  foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach flop $cluster {
      set sum_x [expr {$sum_x + [lindex $flop 1]}]
      set sum_y [expr {$sum_y + [lindex $flop 2]}]
    }
    if {$index == 0} {
      set copy $gate
      $copy swapMaster $gate_master
      set net $gated_net
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
      [$copy findITerm GCLK] connect $net
      foreach flop $cluster {
        set iterm [lindex $flop 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation [expr {int($sum_x / [llength $cluster])}] [expr {int($sum_y / [llength $cluster])}]
    $copy setPlacementStatus PLACED
    lappend gated_nets [$net getName]
    incr index
  }
}
puts "Entry gates: [llength $gates] gates, $copies copies, [llength $gated_nets] gated nets"
global_connect
detailed_placement

# The copies drive their flops directly, so the tree stops at the gates.
set_cts_config -skip_nets $gated_nets
