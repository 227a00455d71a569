# Routed lane timing at the slow and fast corners
#
# The flow's own final report reads the extracted parasitics once, for every
# corner together, which left fast-corner hold a few ps off sign-off's. Here
# each corner reads them on its own.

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
source [file join [file dirname [info script]] lane_clock_report.tcl]

# clock targets at the slow corner
proc clock_target {passed message} {
  puts "[expr {$passed ? {ok} : {FAIL}}]: $message"
}
set rclk [dict get $::clock_figures rclk slow]
clock_target [expr {[dict get $rclk highest] <= 350.0 && [dict get $rclk skew] <= 80.0}] \
  [format "rclk insertion up to %.1f ps (350 at most), skew %.1f ps (80 at most)" [dict get $rclk highest] [dict get $rclk skew]]
set core [dict get $::clock_figures clk_core slow]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  regexp {^export LANE_CLK_CORE_INSERTION = (\S+)} $line -> target
  regexp {^export LANE_CLK_CORE_TOLERANCE = (\S+)} $line -> tolerance
}
close $config
clock_target [expr {abs([dict get $core mean] - $target) <= $tolerance && [dict get $core skew] <= 2 * $tolerance}] \
  [format "clk_core mean insertion %.1f ps (%s +/- %s), skew %.1f ps (%s at most)" [dict get $core mean] \
    $target $tolerance [dict get $core skew] [expr {2 * $tolerance}]]

report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_design_area
