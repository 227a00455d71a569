# Flat timing of the top with its four routed lanes, one mode and corner a session

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {FLAT_LANE_NETLIST FLAT_LANE_SPEF FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SDC FLAT_LANE_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "no [string tolower [string range $name 5 end]] ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
  }
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design cdr_top

# parasitics of the top, and of each lane under its instance
set lanes [get_cells -filter "ref_name == cdr_lane" *]
if {[llength $lanes] != 4} {
  fail "the top holds [llength $lanes] lanes, expected 4"
}
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(FLAT_LANE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The lane's own crossing bounds name its registers, which the top's
# constraints can't, so they are read again under each lane instance. A bound
# from one of the lane's ports runs through the port's net inside the lane.
proc lane_port_nets {names} {
  set nets {}
  foreach name $names {
    set found [get_nets -quiet [list $name "$name\[*\]"]]
    if {[llength $found] == 0} {
      fail "no net of the lane's port $name"
    }
    lappend nets {*}$found
  }
  return $nets
}

# The bounds below are read line by line from both levels' constraints, whose
# numbers follow the speed grade, so each file's grade block is run here first.
proc grade_block {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {\nif \{\[info exists ::CDR_GRADE\]\}.*?\nswitch -- \$cdr_grade \{.*?\n\}\n} $text block]} {
    fail "no speed grade block in $path"
  }
  return $block
}
eval [grade_block $::env(FLAT_SDC)]
eval [grade_block $::env(FLAT_LANE_SDC)]
puts "speed grade $cdr_grade: clk_core $core_period ps"

#
# The lane's bounds from its reset and scan_en pins are its share of a bound
# that the top sets from its own port, 400 ps of its one core period. Flat, those
# paths keep the top's whole bound: the lane's share is left out, and the
# top's bound to the lane's pin runs on through it to the lane's registers.
set lane_shares {phy_rst_n core_rst_n scan_en}
set share_pattern "\\-from \\\[get_ports ([join $lane_shares |])\\\]"
set file [open $::env(FLAT_LANE_SDC)]
set exceptions {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_(max_delay|false_path) } $line] && ![regexp $share_pattern $line]} {
    regsub -all {\-from \[get_ports } $line {-through [lane_port_nets } line
    lappend exceptions $line
  }
}
close $file
set file [open $::env(FLAT_SDC)]
set extended 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_(max_delay|false_path) } $line]
      && [regexp "\\-to \\\[get_pins u_lane\\*/([join $lane_shares |])\\\]" $line]} {
    regsub {\-to \[get_pins } $line {-through [get_pins } line
    eval $line
    incr extended
  }
}
if {$extended == 0} {
  fail "no bound of the top's to a lane's reset pin in $::env(FLAT_SDC)"
}
close $file
if {[llength $exceptions] == 0} {
  fail "no crossing exceptions in $::env(FLAT_LANE_SDC)"
}
foreach lane $lanes {
  current_instance [get_full_name $lane]
  foreach line $exceptions {
    eval $line
  }
  current_instance
}

set report [open $::env(REPORT_OUT) w]
proc say {line} {
  puts $line
  puts $::report $line
}
say "mode       $::env(FLAT_MODE)"
say "corner     $::env(FLAT_CORNER)"
say "grade      $cdr_grade (clk_core $core_period ps)"

# latest arrival at every register clock pin, across the hierarchy
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] > 0 && [get_property [lindex $outputs 0] is_clock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no arrival at [get_full_name $pin]"
    }
    lappend values $arrival
  }
  return $values
}

set misses 0
proc judge {label values insertion_limit skew_limit} {
  if {[llength $values] == 0} {
    fail "$label reaches no register"
  }
  set latest [tcl::mathfunc::max {*}$values]
  set skew [expr {$latest - [tcl::mathfunc::min {*}$values]}]
  set verdict pass
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
    incr ::misses
  }
  say [format "%-26s %6d sinks  insertion %6.1f ps  skew %6.1f ps  limits %s/%s  %s" \
    $label [llength $values] $latest $skew $insertion_limit $skew_limit $verdict]
}

if {$::env(FLAT_MODE) eq "func"} {
  judge "clk_core, top and lanes" [arrivals [all_registers -clock [get_clocks clk_core] -clock_pins]] 600 100
  for {set lane 0} {$lane < 4} {incr lane} {
    judge "rclk$lane" [arrivals [all_registers -clock [get_clocks rclk$lane] -clock_pins]] 350 80
  }
}

# setup and hold, every path group
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no $check paths"
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack]} {
    fail "unreadable $check slack '$slack'"
  }
  set verdict [expr {$slack >= 0 ? "pass" : "FAIL"}]
  if {$slack < 0} {
    incr misses
  }
  say [format "%-6s worst slack %8.1f ps  %s" $check $slack $verdict]
}
# Optionally every endpoint that misses, with its worst path in full, for
# scripts/grade_table.py, which takes each path apart by cell and wire.
if {[info exists ::env(FLAT_ENDPOINTS)] && $::env(FLAT_ENDPOINTS) ne ""} {
  report_checks -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -digits 2 -fields {input_pin} \
    -format full > $::env(FLAT_ENDPOINTS)
  report_checks -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -digits 2 -fields {input_pin} \
    -format full >> $::env(FLAT_ENDPOINTS)
  if {![file exists $::env(FLAT_ENDPOINTS)]} {
    fail "no endpoint report written ($::env(FLAT_ENDPOINTS))"
  }
  say "endpoints  setup and hold misses written to [file tail $::env(FLAT_ENDPOINTS)]"
}

report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

close $report
if {$misses > 0} {
  puts "FAIL: $misses flat timing limits missed, $::env(FLAT_MODE) mode, $::env(FLAT_CORNER) corner"
  exit 1
}
