# clk_core sinks of the top and the lanes
#
# Sourced into a session that has the design and its constraints loaded with
# propagated clocks. A lane's flops are taken as its clk_core pin's arrival
# plus the clock-tree delay that the lane's timing view gives at that pin's
# slew, because the view holds the lane's tree as one arc.

# clock-tree delay (max_clock_tree_path, rising) of a view's clk_core pin, by slew
proc lane_tree_delay {lib_file slew} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set pin_at [string first {pin("clk_core")} $text]
  set arc_at [string first {timing_type : max_clock_tree_path;} $text $pin_at]
  regexp -start $arc_at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
  set template_at [string first "lu_table_template($template)" $text]
  regexp -start $template_at {index_1\("([^"]+)"\)} $text -> slews
  set slews [split $slews ,]
  set values [split $values ,]
  set slew [expr {min(max($slew, [lindex $slews 0]), [lindex $slews end])}]
  for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
  set s0 [lindex $slews [expr {$i - 1}]]
  set s1 [lindex $slews $i]
  set v0 [lindex $values [expr {$i - 1}]]
  set v1 [lindex $values $i]
  expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}
}

# late rising arrival of clk_core at a pin, in ps
proc core_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  return ""
}

# {top {pin arrival ...} lanes {lane {pin_arrival tree_delay}} srams {pin arrival ...}}
proc core_sinks {corner lane_lib} {
  set top {}
  set lanes {}
  set srams {}
  foreach pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set name [get_full_name $pin]
    set arrival [core_arrival $pin $corner]
    if {$arrival eq ""} {
      continue
    }
    if {![get_property $cell is_macro]} {
      dict set top $name $arrival
    } elseif {[get_property $cell ref_name] eq "cdr_lane"} {
      set slew [get_property $pin slew_max_rise]
      dict set lanes $name [list $arrival [lane_tree_delay $lane_lib $slew]]
    }
  }
  # the SRAMs' clock pins have no timing checks of their own
  foreach cell [get_cells -filter "ref_name == fakeregfile_64x64" *] {
    foreach pin [get_pins -of_objects $cell -filter "name == rclk || name == wclk"] {
      set arrival [core_arrival $pin $corner]
      if {$arrival ne ""} {
        dict set srams [get_full_name $pin] $arrival
      }
    }
  }
  dict create top $top lanes $lanes srams $srams
}

# one line a corner: the top's registers, each lane, and every sink together
proc report_core_sinks {corner lane_lib} {
  set sinks [core_sinks $corner $lane_lib]
  set top [dict values [dict get $sinks top]]
  set all $top
  set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
  puts [format "clk_core %s: %d top registers, insertion %.1f to %.1f ps (mean %.1f)" $corner [llength $top] \
    [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] $top_mean]
  dict for {pin figures} [dict get $sinks lanes] {
    lassign $figures arrival tree
    lappend all [expr {$arrival + $tree}]
    puts [format "clk_core %s: %s at %.1f ps, its flops at %.1f ps (view's tree %.1f ps)" $corner $pin $arrival \
      [expr {$arrival + $tree}] $tree]
  }
  set sram [dict values [dict get $sinks srams]]
  if {[llength $sram] > 0} {
    puts [format "clk_core %s: %d SRAM clock pins at %.1f to %.1f ps" $corner [llength $sram] \
      [tcl::mathfunc::min {*}$sram] [tcl::mathfunc::max {*}$sram]]
  }
  set lowest [tcl::mathfunc::min {*}$all]
  set highest [tcl::mathfunc::max {*}$all]
  puts [format "clk_core %s: top and lane flops, insertion %.1f to %.1f ps, skew %.1f ps" $corner $lowest $highest \
    [expr {$highest - $lowest}]]
  dict set sinks top_mean $top_mean
  dict set sinks highest $highest
  dict set sinks skew [expr {$highest - $lowest}]
  return $sinks
}
