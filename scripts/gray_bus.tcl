# Gray pointer bits and their spread at one corner

# The lane alone, or the flat design with every lane's buses
if {[info exists ::env(FLAT_TOP_NETLIST)]} {
  source [file join [file dirname [info script]] load_flat.tcl]
  set scopes {}
  foreach lane $lanes {
    lappend scopes "[get_full_name $lane]/"
  }
  set scopes [lsort $scopes]
} else {
  source [file join [file dirname [info script]] load_design.tcl]
  set scopes {""}
}

set bit_limit 600.0
set spread_limit 150.0
set buses {}
foreach scope $scopes {
  lappend buses "${scope}wr_ptr_gray" "${scope}u_eb.wr_ptr_gray*" "${scope}u_eb.u_sync_wr_ptr.stage1*"
  lappend buses "${scope}rd_ptr_gray" "${scope}u_eb.rd_ptr_gray*" "${scope}u_eb.u_sync_rd_ptr.stage1*"
}

say "limits     every bit [format %.0f $bit_limit] ps, spread [format %.0f $spread_limit] ps"
say ""
say [format "%-20s %-4s %-52s %-52s %9s" bus bit launch capture "delay ps"]

# registers only, since tie cells placed beside a flop take its name
proc registers_matching {pattern} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]] > 0} {
      lappend found $cell
    }
  }
  return $found
}

set misses 0
foreach {bus launch_pattern capture_pattern} $buses {
  set launches [registers_matching $launch_pattern]
  set captures [registers_matching $capture_pattern]
  if {[llength $launches] == 0 || [llength $captures] == 0} {
    fail "$bus: no registers match $launch_pattern or $capture_pattern"
  }
  if {[llength $launches] != [llength $captures]} {
    fail "$bus: [llength $launches] launch registers against [llength $captures] synchronizer stages"
  }

  # The path's arrival starts at the launch edge without clock latency, as the
  # set_max_delay -ignore_clock_latency bound counts it, so it is clock-to-Q plus wire and logic.
  set delays {}
  foreach launch $launches {
    set name [get_full_name $launch]
    if {![regexp {\[(\d+)\]} $name -> bit]} {
      fail "$bus: no bit index in $name"
    }
    set paths [find_timing_paths -from $launch -to $captures -path_delay max -group_path_count 1]
    if {[llength $paths] != 1} {
      fail "$bus bit $bit: no timed path from $name to the synchronizer"
    }
    set path [lindex $paths 0]
    set capture [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    if {![regexp {\[(\d+)\]} $capture -> capture_bit] || $capture_bit != $bit} {
      fail "$bus bit $bit: reaches $capture, another bit's synchronizer"
    }
    set delay [get_property $path arrival]
    if {![string is double -strict $delay]} {
      fail "$bus bit $bit: unreadable arrival '$delay'"
    }
    dict set delays $bit $delay
    set mark [expr {$delay > $bit_limit ? "  over" : ""}]
    say [format "%-20s %-4s %-52s %-52s %9.1f%s" $bus $bit $name $capture $delay $mark]
    if {$delay > $bit_limit} {
      incr misses
    }
  }

  set values [dict values $delays]
  set worst [tcl::mathfunc::max {*}$values]
  set best [tcl::mathfunc::min {*}$values]
  set spread [expr {$worst - $best}]
  set verdict [expr {$worst <= $bit_limit && $spread <= $spread_limit ? "pass" : "FAIL"}]
  if {$spread > $spread_limit} {
    incr misses
  }
  lappend summary [format "%-20s %-6s worst bit %6.1f ps  spread %6.1f ps  %s" \
    $bus $::env(REPORT_CORNER) $worst $spread $verdict]
}

say ""
foreach line $summary {
  say $line
}
close $report
if {$misses > 0} {
  puts "FAIL: $misses Gray-bus limits missed at the $::env(REPORT_CORNER) corner"
  exit 1
}
