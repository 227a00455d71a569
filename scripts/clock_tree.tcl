# Clock insertion delay and skew of one level at one corner
#
# REPORT_CLOCKS lists each clock with its insertion and skew limits in ps, such
# as {rclk 350 80 clk_core 600 100}.

# one level, or the flat design with the lanes' own trees under the top's
set flat [info exists ::env(FLAT_TOP_NETLIST)]
if {$flat} {
  source [file join [file dirname [info script]] load_flat.tcl]
} else {
  source [file join [file dirname [info script]] load_design.tcl]
}

set_propagated_clock [all_clocks]

# A level without a tree has its clock port's net on the sinks.
proc tree_built {clock} {
  set port [get_ports -quiet [get_property [get_clocks $clock] sources]]
  if {[llength $port] == 0} {
    return 0
  }
  set block [ord::get_db_block]
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  expr {$sinks <= 4}
}

# latest clock arrival at every register and macro clock pin of a clock
proc sink_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    # A hardened lane is no sink: its pins are listed below, and flat timing
    # adds its own tree.
    if {[get_property $cell ref_name] eq "cdr_lane"} {
      continue
    }
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] > 0 && [get_property [lindex $outputs 0] is_clock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "$clock: no arrival at [get_full_name $pin]"
    }
    dict set arrivals [get_full_name $pin] $arrival
  }
  return $arrivals
}

say ""
say [format "%-10s %7s %12s %12s %12s %10s" clock sinks "min ps" "insertion ps" "skew ps" limits]
set misses 0
foreach {clock insertion_limit skew_limit} $::env(REPORT_CLOCKS) {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail "no clock $clock in [expr {$flat ? $::env(FLAT_SDC) : $::env(REPORT_SDC)}]"
  }
  if {!$flat && ![tree_built $clock]} {
    fail "$clock has no clock tree in [file tail $design_file]"
  }
  set arrivals [sink_arrivals $clock]
  if {[dict size $arrivals] == 0} {
    fail "$clock reaches no register"
  }
  set values [dict values $arrivals]
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  set skew [expr {$latest - $earliest}]
  set verdict pass
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
    incr misses
  }
  say [format "%-10s %7d %12.1f %12.1f %12.1f %4s/%-4s  %s" $clock [dict size $arrivals] \
    $earliest $latest $skew $insertion_limit $skew_limit $verdict]
}

# clk_core by partition, to show where the top's tree and the lanes' meet
if {$flat && "clk_core" in $::env(REPORT_CLOCKS)} {
  set partitions {}
  dict for {pin arrival} [sink_arrivals clk_core] {
    set partition top
    regexp {^(u_lane[0-9]+)/} $pin -> partition
    dict lappend partitions $partition $arrival
  }
  say ""
  foreach partition [lsort [dict keys $partitions]] {
    set values [dict get $partitions $partition]
    say [format "clk_core in %-8s %7d sinks  min %7.1f ps  max %7.1f ps" $partition [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# the lanes' clock pins at the top, where each lane's own insertion adds on
set lanes [get_cells -quiet -filter "ref_name == cdr_lane" *]
if {!$flat && [llength $lanes] > 0} {
  say ""
  foreach lane $lanes {
    foreach pin [get_pins -of_objects $lane -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        say [format "lane pin %-28s arrival %7.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
      }
    }
  }
}
close $report
if {$misses > 0} {
  puts "FAIL: $misses clock limits missed at the $::env(REPORT_CORNER) corner"
  exit 1
}
