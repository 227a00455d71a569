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

# The SRAM clock pins take a branch of their own from the trunk point, which
# the loop below sets a little ahead of the registers. Hung on the register
# tree, they drew wires of 100 um and more from its buffers to the pins at the
# north edge, and made hundreds of registers late. The branch ends in one
# buffer below each SRAM's clock pins, because each pin loads 25 fF.
proc pin_x {iterm} {
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}
set pins {}
foreach entry $::top_sram_clock_pins {
  lassign $entry name pin
  set iterm [[$block findInst $name] findITerm $pin]
  lappend pins [list $iterm [pin_x $iterm]]
  set sram_bottom [expr {[[[$block findInst $name] getBBox] yMin] / double($dbu)}]
}
set row_y [expr {$sram_bottom - 1.2}]
set xs [lmap pin $pins {lindex $pin 1}]
set row_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
set trunk_root [$block findInst clk_core_register_root]
lassign [$trunk_root getLocation] x y
set sram_root [clock_buffer clk_core_sram_root BUFx16f_ASAP7_75t_R [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
[$sram_root findITerm A] connect [$block findNet clk_core_trunk]
set sram_row [clock_buffer clk_core_sram_row_buffer BUFx16f_ASAP7_75t_R $row_x $row_y]
drive $sram_root clk_core_srams [list [$sram_row findITerm A]]
set sram_buffers {}
foreach sram_name [lsort -unique [lmap entry $::top_sram_clock_pins {lindex $entry 0}]] {
  set sram [$block findInst $sram_name]
  set loads [lmap pin {wclk rclk} {$sram findITerm $pin}]
  set index [llength $sram_buffers]
  set buffer [clock_buffer clk_core_sram_${index}_buffer BUFx12f_ASAP7_75t_R [lindex [pin_x [lindex $loads 0]] 0] $row_y]
  lappend sram_buffers [$buffer findITerm A]
  drive $buffer clk_core_sram_$index $loads
}
drive $sram_row clk_core_sram_row $sram_buffers
puts "SRAM clocks: [llength $pins] pins on [llength $sram_buffers] buffers along y = [format %.2f $row_y]"

set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each branch from the trunk point is delayed by buffers just ahead of its
# root until its sinks fall on the top registers' mean arrival, less a lead,
# within a tolerance: the lanes' flops, whose pins come as much earlier as the
# lane's view gives its own tree, on the mean within 10 ps, and the SRAM clock
# pins 30 to 60 ps ahead, so that their 50 ps of hold needs few buffers.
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
