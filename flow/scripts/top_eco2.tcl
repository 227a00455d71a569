# ECO 2 on release 1.4's routed top: STICKY bit 10 flags an access to an
# address that the register map does not list
#
# Metal only. The decode of the served address, the flag's next state and its
# read path are made of spare cells from the two clk_core clusters nearest the
# register file, and the flag is a spare flop. No cell is added, removed,
# moved, resized or renamed: equivalence pairs the flop with the patched RTL's
# register by its function, and a rename would count as a cell removed and one
# added.
# This script rewires the netlist and takes the wires off every net that it
# touched. The held-wire route and the splice follow in their own steps.

read_db $::env(START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc start_inst {name pattern} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "start: no instance $name"
  }
  if {![string match $pattern [[$inst getMaster] getName]]} {
    fail "start: $name is a [[$inst getMaster] getName], not a $pattern"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "start: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The net above a chain of buffers and inverters, where a clock or reset tree
# starts: a port's net or the output of some other cell.
proc tree_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return [$net getName]
    }
    set net [pin_net $inst A]
  }
  fail "start: no root above [$net getName] within 40 cells"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  global dbu
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}

# register file flops
# The scan flops and the reset flops of this kit have QN alone, so the change
# works from the complements of the address, valid, direction and data bits.
set address_n {}
for {set bit 0} {$bit < 10} {incr bit} {
  set reg [start_inst "u_regfile.access_addr\\\[$bit\\\]\$_DFFE_PP_" SDFH*]
  lappend address_n [pin_net $reg QN]
}
set valid_reg [start_inst {u_regfile.access_valid$_DFF_PP0_} DFFASRHQN*]
set valid_n [pin_net $valid_reg QN]
set write_n [pin_net [start_inst {u_regfile.access_we$_DFFE_PP_} SDFH*] QN]
set data10_n [pin_net [start_inst {u_regfile.access_wdata\[10\]$_DFFE_PP_} SDFH*] QN]
set rdata10 [start_inst {u_regfile.ack_rdata\[10\]$_DFFE_PP_} SDFH*]
set rdata10_next [pin_net $rdata10 D]
if {[$rdata10_next getWire] eq "NULL"} {
  fail "start: [$rdata10_next getName] at ack_rdata\[10\]'s D is not routed"
}

set sticky_regs {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend sticky_regs [start_inst "u_regfile.sticky\\\[$bit\\\]\$_DFF_PP0_" DFFASRHQN*]
}
set flag_name {u_regfile.sticky\[10\]$_DFF_PP0_}
if {[$block findInst $flag_name] ne "NULL"} {
  fail "start: $flag_name is there already, so this is not release 1.4's top"
}
foreach net [$block getNets] {
  if {[string match eco2_* [$net getName]]} {
    fail "start: net [$net getName] is there already, so this is not release 1.4's top"
  }
}

# Every flag's reset and clock come down one tree each.
set reset_roots [lsort -unique [lmap reg $sticky_regs {tree_root [pin_net $reg RESETN]}]]
set clock_roots [lsort -unique [lmap reg $sticky_regs {tree_root [pin_net $reg CLK]}]]
if {[llength $reset_roots] != 1 || [llength $clock_roots] != 1} {
  fail "start: the ten flags hang on resets $reset_roots and clocks $clock_roots, not one of each"
}

# the two clk_core clusters nearest the register file
lassign {0 0} sum_x sum_y
foreach net $address_n {
  lassign [centre [[driver_of $net] getInst]] x y
  incr sum_x $x
  incr sum_y $y
}
set file_x [expr {$sum_x / 10}]
set file_y [expr {$sum_y / 10}]
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_core_(\d+)_tielo$} [$inst getName] -> index]} {
    lassign [centre $inst] x y
    lappend clusters [list $index [expr {(abs($x - $file_x) + abs($y - $file_y)) / double($dbu)}]]
  }
}
set clusters [lsort -real -index 1 $clusters]
if {[llength $clusters] < 2} {
  fail "start: [llength $clusters] clk_core spare clusters"
}
set near [lindex $clusters 0 0]
set second [lindex $clusters 1 0]
puts [format "ECO2: clusters spare_core_%d (%.1f um from the register file's address flops) and spare_core_%d (%.1f um)" \
  $near [lindex $clusters 0 1] $second [lindex $clusters 1 1]]

# A spare is taken only as it was left: inputs on its cluster's ties, output open.
set used {}
proc take_spare {cluster kind} {
  global block used
  for {set n 0} {$n < 8} {incr n} {
    set name spare_core_${cluster}_$kind$n
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      break
    }
    if {[lsearch -exact $used $name] >= 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          fail "start: $name already drives [$net getName]"
        }
      } elseif {[[$iterm getMTerm] getName] ne "CLK" && ![string match spare_core_${cluster}_* [$net getName]]} {
        fail "start: $name/[[$iterm getMTerm] getName] is on [$net getName], not on its cluster's tie"
      }
    }
    lappend used $name
    return $inst
  }
  fail "start: no free $kind left in spare_core_$cluster"
}

# net edits
set touched {}
proc eco_net {name} {
  global block touched
  set net [$block findNet eco2_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco2_$name]
    $net setSigType SIGNAL
  }
  dict set touched [$net getName] $net
  return $net
}

# The spares' tie nets are dont_touch, so that the repairs left them alone.
proc reconnect {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  dict set touched [$net getName] $net
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# One spare gate: its output on a new net, its inputs on existing or new nets.
proc spare_gate {cluster kind output inputs} {
  set inst [take_spare $cluster $kind]
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    if {![regexp {_p_odb__dbNet$} $net]} {
      set net [eco_net $net]
    }
    reconnect $inst $pin $net
  }
  reconnect $inst Y [eco_net $output]
  $inst setDoNotTouch 1
  return $inst
}

lassign $address_n n0 n1 n2 n3 n4 n5 n6 n7 n8 n9

# Every gate that taps a register file flop stands in the nearer cluster, so
# that those flops' outputs, which drive the file's own read and write paths,
# gain the shortest wire. The second cluster takes the flag and the gates
# that only the change's own nets feed.

# the flag, its clock left on the tree that the cluster's flops were built on
set flag [take_spare $second dff]
if {[tree_root [pin_net $flag CLK]] ne [lindex $clock_roots 0]} {
  fail "start: [$flag getName] is clocked from [tree_root [pin_net $flag CLK]], not from the flags' [lindex $clock_roots 0]"
}
set nearest_flag [lindex [lsort -real -index 1 [lmap reg $sticky_regs {list $reg [distance_um $reg $flag]}]] 0 0]
reconnect $flag RESETN [pin_net $nearest_flag RESETN]
reconnect $flag D [eco_net sticky_next]
reconnect $flag QN [eco_net sticky_n]

# taps on the register file's flops
spare_gate $near and4 low_zero [list A $n5 B $n4 C $n3 D $n2]
spare_gate $near and2 high_zero_98 [list A $n9 B $n8]
spare_gate $near and2 high_zero_76 [list A $n7 B $n6]
spare_gate $near or2 low_not_three [list A $n1 B $n0]
spare_gate $near inv valid [list A $valid_n]
spare_gate $near nor2 write_one [list A $write_n B $data10_n]

# A listed address has a9..a6 low and, below 0x040, one of 0x000-0x008,
# 0x010-0x01A, 0x020-0x025 or 0x028-0x02B. With a5 low that is a3 low, or a2
# low with MAJ(a1', a0', a4); with a5 high, a4 low and a2 low or a3 and a1 low.
spare_gate $near inv address4 [list A $n4]
spare_gate $near ao22 low_majority [list A1 $n1 A2 $n0 B1 address4 B2 low_not_three]
spare_gate $near ao21 listed_lower [list A1 $n2 A2 low_majority B $n3]
spare_gate $near ao21 upper_term [list A1 $n3 A2 $n1 B $n2]
spare_gate $near and2 listed_upper [list A $n4 B upper_term]
spare_gate $near inv address5 [list A $n5]
spare_gate $near ao22 listed_page [list A1 $n5 A2 listed_lower B1 address5 B2 listed_upper]

# the served address is STICKY's: a9..a2 low, a1 and a0 high
spare_gate $second inv low_three {A low_not_three}
spare_gate $second and4 sticky_address {A high_zero_98 B high_zero_76 C low_zero D low_three}
spare_gate $second and2 sticky_access {A sticky_address B valid}

# set on an unlisted address
spare_gate $second and3 listed {A high_zero_98 B high_zero_76 C listed_page}
spare_gate $second inv unlisted {A listed}
spare_gate $second and2 unlisted_access {A valid B unlisted}

# clear: a write of 1 to bit 10 of STICKY; next state: set wins, as for the
# other flags
spare_gate $second nand2 sticky_kept {A sticky_access B write_one}
spare_gate $second inv sticky {A sticky_n}
spare_gate $second ao21 sticky_next {A1 sticky A2 sticky_kept B unlisted_access}

# read path: bit 10 of a STICKY read, ORed into ack_rdata[10]'s next state,
# which is 0 for that address in release 1.4. The OR is an OA21 with its B
# pin on the cluster's tie-high, beside ack_rdata[10].
spare_gate $second and2 sticky_read {A sticky_access B sticky}
set tie_high [$block findNet spare_core_${near}_hi]
if {$tie_high eq "NULL"} {
  fail "start: no tie-high net spare_core_${near}_hi"
}
spare_gate $near oa21 rdata10_next [list A1 $rdata10_next A2 sticky_read B $tie_high]
reconnect $rdata10 D [eco_net rdata10_next]

# record of the change
puts "ECO2: [llength $used] spares used, [$flag getName] holds STICKY bit 10"
foreach name $used {
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  puts [format "ECO2: cell %-28s %-22s at %7.2f %7.2f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach cluster [list $near $second] {
  set left {}
  foreach inst [$block getInsts] {
    if {[regexp "^spare_core_${cluster}_(.+)\[0-9\]\$" [$inst getName] -> kind] && [lsearch -exact $used [$inst getName]] < 0} {
      dict incr left $kind
    }
  }
  puts "ECO2: spare_core_$cluster keeps [join [lmap {kind count} $left {format %s:%d $kind $count}] { }]"
}
puts [format "ECO2: the flag stands %.1f um from sticky's nearest flop and %.1f um from ack_rdata\[10\]" \
  [distance_um $flag $nearest_flag] [distance_um $flag $rdata10]]

# Touched nets lose their wires, and the route step gives them new ones.
set names {}
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend names $name
}
# DEF carries no dont_touch, so the route and check steps put it back from this list.
set handle [open $::env(DONT_TOUCH) w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $handle "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $handle "net [$net getName]"
  }
}
close $handle

set handle [open $::env(SPARES_USED) w]
foreach name $used {
  puts $handle "$name $name"
}
close $handle

set handle [open $::env(TOUCHED_NETS) w]
puts $handle [join $names \n]
close $handle
puts "ECO2: [llength $names] nets touched: [join $names { }]"

write_db $::env(PATCHED_DB)
write_def $::env(PATCHED_DEF)
