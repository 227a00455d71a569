# SRAM clocks, lane branch delay and timing repair once the tree stands

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] top_clock_sinks.tcl]

proc clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc drive {buffer net_name loads} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
}

# The SRAM clock gates take a branch of their own from the trunk point, which
# the loop below sets a little ahead of the registers. Hung on the register
# tree, the SRAM clock pins drew wires of 100 um and more from its buffers to
# the pins at the north edge, and made hundreds of registers late. Each pin's
# gate stands below its SRAM, where a buffer for both pins stood before.
proc pin_x {iterm} {
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}
set gates {}
foreach entry $::top_sram_clock_pins {
  set gate [$block findInst [lindex $entry 0]]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set sram [$iterm getInst]
    if {[[$sram getMaster] getName] eq "fakeregfile_64x64"} {
      lappend gates [list $gate [pin_x $iterm]]
      set sram_bottom [expr {[[$sram getBBox] yMin] / double($dbu)}]
    }
  }
}
set row_y [expr {$sram_bottom - 1.2}]
set trunk_root [$block findInst clk_core_register_root]
lassign [$trunk_root getLocation] x y
set sram_root [clock_buffer clk_core_sram_root BUFx16f_ASAP7_75t_R [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
[$sram_root findITerm A] connect [$block findNet clk_core_trunk]
# one row buffer for each delay line's three SRAMs, six gates
set gates [lsort -real -index 1 $gates]
set row_buffers {}
for {set line 0} {$line * 6 < [llength $gates]} {incr line} {
  set part [lrange $gates [expr {$line * 6}] [expr {$line * 6 + 5}]]
  set xs [lmap gate $part {lindex $gate 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set buffer [clock_buffer clk_core_sram_line${line}_buffer BUFx16f_ASAP7_75t_R $x $row_y]
  lappend row_buffers [$buffer findITerm A]
  foreach gate $part {
    lassign $gate inst gate_x
    $inst setLocation [expr {round($gate_x * $dbu)}] [expr {round($row_y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  drive $buffer clk_core_sram_line$line [lmap gate $part {[lindex $gate 0] findITerm CLK}]
}
drive $sram_root clk_core_srams $row_buffers
puts "SRAM clocks: [llength $gates] gates along y = [format %.2f $row_y]"

set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each branch from the trunk point is delayed by buffers just ahead of its
# root until its sinks fall on the top registers' mean arrival, less a lead,
# within a tolerance: the lanes' flops, whose pins come as much earlier as the
# lane's view gives its own tree, on the mean within 10 ps, and the SRAM clock
# pins 30 to 60 ps ahead where their stages allow, so that their 50 ps of hold
# needs few buffers.
proc branch_arrivals {sinks kind} {
  if {$kind eq "lanes"} {
    return [lmap figures [dict values [dict get $sinks lanes]] {tcl::mathop::+ {*}$figures}]
  }
  dict values [dict get $sinks srams]
}
foreach {kind root_name lead tolerance} {lanes clk_core_lane_root 0.0 10.0 srams clk_core_sram_root 45.0 15.0} {
  set root [$block findInst $root_name]
  lassign [$root getLocation] x y
  for {set step 0} {$step < 16} {incr step} {
    set sinks [core_sinks slow $::env(LANE_SLOW_LIB)]
    set top [dict values [dict get $sinks top]]
    set target [expr {[tcl::mathop::+ {*}$top] / [llength $top] - $lead}]
    set arrivals [branch_arrivals $sinks $kind]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "Clock branch %s: aim %.1f ps, at %.1f ps after %d delay buffers" $kind $target $mean $step]
    if {$mean > $target - $tolerance} {
      break
    }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $root_name/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clk_core_${kind}_delay_buffer -net_name clk_core_${kind}_delay
    estimate_parasitics -placement
  }
}

# The SRAM pins must end ahead of the registers' mean, by 20 to 60 ps. The
# loop only adds delay, and with the gates the branch reaches the pins about
# 29 ps ahead at its fastest, as with release 1.5's buffers.
set sinks [core_sinks slow $::env(LANE_SLOW_LIB)]
set top [dict values [dict get $sinks top]]
set srams [dict values [dict get $sinks srams]]
set lead [expr {[tcl::mathop::+ {*}$top] / [llength $top] - [tcl::mathop::+ {*}$srams] / [llength $srams]}]
set first_gate [lindex $gates 0 0]
set first_pin [lindex [get_pins -of_objects [get_nets -of_objects [get_pins [$first_gate getName]/GCLK]] -filter "direction == input"] 0]
puts [format "SRAM branch at SS: root %.1f ps, line buffer %.1f ps, gate %.1f ps, pin %.1f ps" \
  [core_arrival [get_pins clk_core_sram_root/A] slow] [core_arrival [get_pins clk_core_sram_line0_buffer/A] slow] \
  [core_arrival [get_pins [$first_gate getName]/CLK] slow] [core_arrival $first_pin slow]]
if {$lead < 20.0 || $lead > 60.0} {
  utl::error FLW 940 [format "SRAM clock pins %.1f ps ahead of the registers' mean, outside 20 to 60 ps" $lead]
}
puts [format "SRAM clock pins %.1f ps ahead of the registers' mean" $lead]

# the trunk and its branches stay as built
foreach inst [$block getInsts] {
  if {[string match clk_core_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
report_core_sinks slow $::env(LANE_SLOW_LIB)
report_core_sinks fast $::env(LANE_FAST_LIB)

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_core_sinks slow $::env(LANE_SLOW_LIB)
report_core_sinks fast $::env(LANE_FAST_LIB)
