# The routed top with its four routed lanes, flat, at one corner

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {FLAT_LANE_NETLIST FLAT_LANE_SPEF FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SDC FLAT_LANE_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "no [string tolower [string range $name 5 end]] ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
  }
}
foreach name {FLAT_LIBS REPORT_CORNER REPORT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

foreach lib $::env(FLAT_LIBS) {
  if {![file readable $lib]} {
    fail "no Liberty file ($lib)"
  }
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
# The lane's bounds follow the speed grade, so its file's grade block is run first.
set file [open $::env(FLAT_LANE_SDC)]
set text [read $file]
close $file
if {![regexp {\nif \{\[info exists ::CDR_GRADE\]\}.*?\nswitch -- \$cdr_grade \{.*?\n\}\n} $text grade_block]} {
  fail "no speed grade block in $::env(FLAT_LANE_SDC)"
}
eval $grade_block
set file [open $::env(FLAT_LANE_SDC)]
set exceptions {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_(max_delay|false_path) } $line]} {
    regsub -all {\-from \[get_ports } $line {-through [lane_port_nets } line
    lappend exceptions $line
  }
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
say "design     [file tail $::env(FLAT_TOP_NETLIST)] with four [file tail $::env(FLAT_LANE_NETLIST)], flat"
say "corner     $::env(REPORT_CORNER)"
say "grade      $cdr_grade (clk_core $core_period ps)"
say "parasitics extracted ([file tail $::env(FLAT_TOP_SPEF)], [file tail $::env(FLAT_LANE_SPEF)] under each lane)"
