# Routed top timing at the slow and fast corners
#
# Each corner reads the extracted parasitics on its own, as sign-off does.
# The lanes and SRAMs are timed by their views.

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(FINAL_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(FINAL_SPEF)
read_spef -corner fast $::env(FINAL_SPEF)

# worst slack and total negative slack of each corner, setup and hold
foreach corner {slow fast} {
  foreach check {max min} {
    set total 0.0
    set worst ""
    foreach path [find_timing_paths -path_delay $check -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    puts [format "corner %s %s: worst slack %.1f ps, total negative slack %.1f ps" $corner \
      [expr {$check eq "max" ? "setup" : "hold"}] $worst $total]
  }
  report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators
}

# clk_core over the top's registers and the lanes' flops, against 600 ps and 100 ps
source [file join [file dirname [info script]] top_clock_sinks.tcl]
proc clock_target {passed message} {
  puts "[expr {$passed ? {ok} : {FAIL}}]: $message"
}
foreach corner {slow fast} lib [list $::env(LANE_SLOW_LIB) $::env(LANE_FAST_LIB)] {
  set sinks [report_core_sinks $corner $lib]
  clock_target [expr {[dict get $sinks highest] <= 600.0 && [dict get $sinks skew] <= 100.0}] \
    [format "clk_core %s insertion up to %.1f ps (600 at most), skew %.1f ps (100 at most)" $corner \
      [dict get $sinks highest] [dict get $sinks skew]]
}
report_clock_latency -clocks {clk_cfg} -digits 1

# every SRAM clock pin on a gate of its own
set gated 0
set ungated {}
foreach cell [get_cells -filter "ref_name == fakeregfile_64x64" *] {
  foreach pin [get_pins -of_objects $cell -filter "name == rclk || name == wclk"] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1 && [string match ICG* [get_property [get_property $driver instance] ref_name]]} {
      incr gated
    } else {
      lappend ungated [get_full_name $pin]
    }
  }
}
clock_target [expr {$gated > 0 && [llength $ungated] == 0}] \
  "SRAM clock pins on clock gates: $gated, on anything else: [llength $ungated] [lrange $ungated 0 3]"

# the clock gates' enable checks
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
foreach corner {slow fast} check {max min} {
  set path [find_timing_paths -path_delay $check -scenes $corner -to $enables -group_path_count 1]
  clock_target [expr {[get_property $path slack] >= 0}] [format "clock gate enables, %s %s: worst slack %.1f ps at %s" \
    $corner [expr {$check eq "max" ? "setup" : "hold"}] [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

# router markers
if {[file exists $::env(DRC_REPORT)]} {
  set file [open $::env(DRC_REPORT)]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  puts "router markers: $markers"
} else {
  puts "FAIL: no router report $::env(DRC_REPORT)"
}

report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_design_area
