# Placed timing at the slow corner, and the placed design as DEF

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(PLACED_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# worst setup slack for each launch and capture clock
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    set paths [find_timing_paths -path_delay max -from $launch -to $capture -sort_by_slack]
    if {[llength $paths] > 0} {
      puts [format "clock pair %s -> %s: worst slack %.1f ps" [get_name $launch] [get_name $capture] \
        [get_property [lindex $paths 0] slack]]
    }
  }
}

# the three worst setup paths, with their depth in cells
set rank 0
foreach path [find_timing_paths -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
  if {[incr rank] > 3} {
    break
  }
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  puts [format "worst path %d: slack %s ps, %d cells after the launch, %s -> %s" $rank \
    [get_property $path slack] [expr {[llength $cells] - 1}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1

write_def $::env(PLACED_DEF)
