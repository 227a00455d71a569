# Scan chain stitching by clock gate and location
#
# Runs after global placement, on the flops that the scan swap prepared. In the
# lane, chains 0 to 7 take the rclk flops and chains 8 and 9 the clk_core flops.
# A level may name its own chains in SCAN_CHAIN_DOMAINS, the clock port of each
# chain from SCAN_FIRST_CHAIN on. The flops under one clock gate stay together
# on one chain, and the ungated flops are cut into vertical stripes that bring
# every chain of the domain to about the same length. Each group and stripe is
# run down its west half and back up its east half.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set chain_domains {rclk rclk rclk rclk rclk rclk rclk rclk clk_core clk_core}
set first_chain 0
if {[info exists ::env(SCAN_CHAIN_DOMAINS)]} {
  set chain_domains $::env(SCAN_CHAIN_DOMAINS)
  set first_chain $::env(SCAN_FIRST_CHAIN)
}
set domains [lsort -unique $chain_domains]
set longest_chain 600

proc is_synchronizer {name} {
  expr {[regexp {(^|[./])u_sync_[^./]*[./](stage1|q)(\\?[\[$]|$)} $name]
    || [regexp {(^|[./])u_rst_[^./]*[./]} $name]}
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return "NULL"
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_port_of
  set key [$net getName]
  if {[info exists clock_port_of($key)]} {
    return $clock_port_of($key)
  }
  set port ""
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set port [[lindex $bterms 0] getName]
  } else {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set port [clock_port [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set port [clock_port [[$inst findITerm A] getNet]]
      }
    }
  }
  set clock_port_of($key) $port
  return $port
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan cells and the pin that takes their scan input
set flops_of [dict create]
foreach domain $domains {
  dict set flops_of $domain {}
}
set scan_input [dict create]
set unclocked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[is_synchronizer $name]} {
    continue
  }
  if {[string match SDFH* $master]} {
    set input [$inst findITerm SI]
  } elseif {[string match DFFASRHQN* $master] && [set mux [$block findInst "${name}_scan_mux"]] ne "NULL"} {
    set input [$mux findITerm B1]
  } else {
    continue
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops_of $domain]} {
    lappend unclocked "$name ($domain)"
    continue
  }
  dict set scan_input $name $input
  dict lappend flops_of $domain [concat [list $inst] [center $inst]]
}
if {[llength $unclocked] > 0} {
  utl::error FLW 910 "Scan stitch: [llength $unclocked] scan flops on no known clock, such as [lrange $unclocked 0 4]"
}

# port buffers, placed at their pins
proc port_buffer {port_name role} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
  set index [regsub -all {\D} $port_name ""]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_${role}_buffer_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Orders flops {inst x y} in horizontal bands, alternately west and east,
# with bands that hold about as many flops across as they are tall.
proc serpentine {flops heading} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set band [expr {max(1, int(sqrt(2.0 * $width * $height / [llength $flops])))}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {([lindex $flop 2] - $bottom) / $band}] $flop
  }
  set indices [lsort -integer [dict keys $bands]]
  if {$heading eq "south"} {
    set indices [lreverse $indices]
  }
  set order {}
  set eastward 1
  foreach index $indices {
    set row [lsort -integer -index 1 [dict get $bands $index]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    set order [concat $order $row]
    set eastward [expr {!$eastward}]
  }
  return $order
}

# clock gate behind a clock pin, through buffers and inverters, or "" for none
proc clock_gate {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst getName]
  } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
    return [clock_gate [[$inst findITerm A] getNet]]
  }
  return ""
}

# a stripe of flops, down its west half and back up its east half
proc loop_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  concat [serpentine [lrange $flops 0 [expr {$half - 1}]] south] [serpentine [lrange $flops $half end] north]
}

# Chains by domain. Neighbours on a chain under different clock gates sit on
# different subtrees, whose skew the hold repair then pays for with delay
# cells on the scan input. So each gate's flops go whole onto one chain, in
# location order, and the ungated flops fill the chains up to an even length
# in stripes from west to east. A chain then crosses subtrees only where a
# gate group ends.
set chain_flops [dict create]
foreach domain $domains {
  set chains {}
  for {set chain $first_chain} {$chain < $first_chain + [llength $chain_domains]} {incr chain} {
    if {[lindex $chain_domains [expr {$chain - $first_chain}]] eq $domain} {
      set pin [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
      lappend chains [list $chain [$pin xMin]]
    }
  }
  set chains [lsort -integer -index 1 $chains]
  set stripes [llength $chains]

  set gated [dict create]
  set ungated {}
  foreach flop [dict get $flops_of $domain] {
    set gate [clock_gate [[[lindex $flop 0] findITerm CLK] getNet]]
    if {$gate eq ""} {
      lappend ungated $flop
    } else {
      dict lappend gated $gate $flop
    }
  }
  set count [llength [dict get $flops_of $domain]]

  # gate groups by their mean x, onto the chains from west to east
  set groups {}
  dict for {gate members} $gated {
    set mean_x [expr {[tcl::mathop::+ 0 {*}[lmap flop $members {lindex $flop 1}]] / [llength $members]}]
    lappend groups [list $mean_x $members]
  }
  set stripe 0
  for {set index 0} {$index < $stripes} {incr index} {
    set pieces($index) {}
    set load($index) 0
  }
  foreach group [lsort -real -index 0 $groups] {
    set members [lindex $group 1]
    set share [expr {($stripe + 1) * $count / $stripes - $stripe * $count / $stripes}]
    if {$load($stripe) > 0 && $load($stripe) + [llength $members] > $share && $stripe < $stripes - 1} {
      incr stripe
    }
    lappend pieces($stripe) [loop_order $members]
    incr load($stripe) [llength $members]
  }

  # ungated flops in stripes, each topping its chain up to an even share
  set ungated [lsort -integer -index 1 $ungated]
  set first 0
  set wanted 0
  for {set index 0} {$index < $stripes} {incr index} {
    set share [expr {($index + 1) * $count / $stripes - $index * $count / $stripes}]
    incr wanted [expr {max(0, $share - $load($index))}]
    set quota($index) [expr {max(0, $share - $load($index))}]
  }
  set given 0
  for {set index 0} {$index < $stripes} {incr index} {
    set take [expr {$index == $stripes - 1 ? [llength $ungated] - $given
      : ($wanted > 0 ? $quota($index) * [llength $ungated] / $wanted : 0)}]
    set stripe_flops [lrange $ungated $given [expr {$given + $take - 1}]]
    incr given $take
    if {[llength $stripe_flops] > 0} {
      lappend pieces($index) [loop_order $stripe_flops]
    }

    set chain [lindex $chains $index 0]
    set order [concat {*}$pieces($index)]

    # start at the end nearer the chain's scan input
    set in_pin [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set out_pin [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    if {[$in_pin xMin] > [$out_pin xMin]} {
      set order [lreverse $order]
    }
    dict set chain_flops $chain [lmap flop $order {lindex $flop 0}]
  }
  puts "Scan groups: $domain flops under [dict size $gated] clock gates and [llength $ungated] ungated"
}

# stitching
set summary {}
foreach chain [lsort -integer [dict keys $chain_flops]] {
  set flops [dict get $chain_flops $chain]
  if {[llength $flops] > $longest_chain} {
    utl::error FLW 911 "Scan stitch: chain $chain has [llength $flops] flops, over $longest_chain."
  }

  set in_buffer [port_buffer "scan_in\[$chain\]" in]
  [$in_buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$in_buffer findITerm Y] connect $previous

  foreach flop $flops {
    set input [dict get $scan_input [$flop getName]]
    set owner [$input getInst]
    set kept [$owner isDoNotTouch]
    $owner setDoNotTouch 0
    $input disconnect
    $input connect $previous
    $owner setDoNotTouch $kept
    set previous [output_net $flop]
  }

  # the RTL ties the scan outputs low
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIELO* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set out_buffer [port_buffer "scan_out\[$chain\]" out]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  [[$block findBTerm "scan_in\[$chain\]"] getNet] setDoNotTouch 1
  $out_net setDoNotTouch 1

  set inverted [expr {[llength $flops] % 2 ? "inverted" : "true"}]
  lappend summary "$chain: [llength $flops] [lindex $chain_domains [expr {$chain - $first_chain}]] flops, $inverted"
}
puts "Scan stitch: [join $summary {; }]"

# The placer's port buffering leaves ports alone whose loads are kept as
# placed, such as the scan muxes, so those ports get their buffer here.
# Repair would take these buffers out again and hang loads on the port, so
# the port's own net is kept as it is.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set direct {}
  set clocked 0
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK"} {
      set clocked 1
    }
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend direct $iterm
    }
  }
  if {$clocked || [llength $direct] == 0} {
    continue
  }
  set name [regsub -all {\W} [$bterm getName] _]
  set buffer [port_buffer [$bterm getName] port]
  $buffer rename "port_buffer_$name"
  set buffered [odb::dbNet_create $block "${name}_buffered"]
  foreach iterm $direct {
    set owner [$iterm getInst]
    set kept [$owner isDoNotTouch]
    $owner setDoNotTouch 0
    $iterm disconnect
    $iterm connect $buffered
    $owner setDoNotTouch $kept
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $net setDoNotTouch 1
  incr port_buffers
}
puts "Scan stitch: $port_buffers input ports buffered ahead of kept cells"
