# Clock gate copies, one for each stretch of a scan chain under a gate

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

# flops {iterm x y} cut into parts by halving along the longer side
proc split_by_place {flops parts} {
  if {$parts <= 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set flops [lsort -integer -index $axis $flops]
  set first_parts [expr {$parts / 2}]
  set cut [expr {[llength $flops] * $first_parts / $parts}]
  concat [split_by_place [lrange $flops 0 [expr {$cut - 1}]] $first_parts] \
    [split_by_place [lrange $flops $cut end] [expr {$parts - $first_parts}]]
}

# Copies each gate in gates as gate_master, one copy for each group of about
# group_size of its flops in scan chain order, placed among them, and returns
# the gated nets. The gate itself becomes the first copy.
proc copy_clock_gates {gates gate_master group_size} {
  set block [ord::get_db_block]
  set ::gate_copies 0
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
      utl::error FLW 930 "Gate copies: [$gate getName] has [llength $flops] flops, [llength $ordered] in chain order"
    }
    set groups [expr {max(1, int(round(double([llength $ordered]) / $group_size)))}]
    if {[dict size $has_previous] == 0 && [llength $ordered] > 1} {
      # Flops behind a scan mux have no scan input pin to follow, so their
      # groups are cut by place.
      set clusters [split_by_place $ordered $groups]
    } else {
      set per_group [expr {int(ceil(double([llength $ordered]) / $groups))}]
      set clusters {}
      for {set group 0} {$group < $groups} {incr group} {
        set part [lrange $ordered [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
        if {[llength $part] > 0} {
          lappend clusters $part
        }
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
        incr ::gate_copies
      }
      $copy setLocation [expr {int($sum_x / [llength $cluster])}] [expr {int($sum_y / [llength $cluster])}]
      $copy setPlacementStatus PLACED
      lappend gated_nets [$net getName]
      incr index
    }
  }
  return $gated_nets
}
