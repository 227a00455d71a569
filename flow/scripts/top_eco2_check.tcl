# ECO 2's spliced design: read it, hold it against release 1.4's cells, time
# it on its own extraction and save it for the finish stage

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Every cell of the start stands where it stood, under its name and with its
# master, and there is no other cell.
set start {}
set handle [open $::env(START_DEF)]
set in_components 0
while {[gets $handle line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master status x y orient]} {
    dict set start $name [list $master $x $y $orient]
  }
}
close $handle
set changed {}
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [dict get {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE} [$inst getOrient]]
  set now [list [[$inst getMaster] getName] $x $y $orient]
  if {[dict exists $start $name]} {
    if {[dict get $start $name] ne $now} {
      lappend changed "$name: [dict get $start $name] -> $now"
    }
    dict unset start $name
  } else {
    lappend new_cells $name
  }
}
if {[llength $changed] > 0} {
  fail "[llength $changed] start cells changed: [lrange $changed 0 4]"
}
if {[dict size $start] > 0 || [llength $new_cells] > 0} {
  fail "cells gone: [lrange [dict keys $start] 0 9]; cells new: [lrange $new_cells 0 9]"
}
puts "ECO2 check: [llength [$block getInsts]] cells, each as in the start"

# dont_touch as the start and the change left it
set handle [open $::env(DONT_TOUCH)]
set held 0
while {[gets $handle line] >= 0} {
  lassign $line kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    fail "dont_touch list names $kind $name, which the design does not hold"
  }
  $object setDoNotTouch 1
  incr held
}
close $handle
puts "ECO2 check: dont_touch put back on $held cells and nets"

check_placement

# the router's own check of the wiring, kept apart with the other tool files
if {[info exists ::env(WIRING_CHECK_TCL)]} {
  source $::env(WIRING_CHECK_TCL)
}

# timing on the design's own extraction
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_DIR)/eco.spef
read_spef -corner slow $::env(ECO_DIR)/eco.spef
read_spef -corner fast $::env(ECO_DIR)/eco.spef
puts "ECO2 check: worst setup [sta::format_time [sta::worst_slack_cmd max] 2] ps, worst hold [sta::format_time [sta::worst_slack_cmd min] 2] ps"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the new paths: into the flag, into ack_rdata[10], and the taps on the address
set flag_name ""
set handle [open $::env(SPARES_USED)]
while {[gets $handle line] >= 0} {
  if {[string match *_dff* [lindex $line 1]]} {
    set flag_name [lindex $line 1]
  }
}
close $handle
set flag [get_cells -quiet $flag_name]
if {[llength $flag] != 1} {
  fail "no flag register"
}
foreach {label delay pins} [list \
    "into the flag" max [get_pins -of_objects $flag -filter "direction == input"] \
    "into the flag" min [get_pins -of_objects $flag -filter "direction == input"] \
    "into ack_rdata\[10\]" max [get_pins {u_regfile.ack_rdata\[10\]$_DFFE_PP_/D}] \
    "into ack_rdata\[10\]" min [get_pins {u_regfile.ack_rdata\[10\]$_DFFE_PP_/D}]] {
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -to $pins -path_delay $delay -corner $corner] 0]
    if {$path eq ""} {
      fail "no $delay path $label at $corner"
    }
    puts [format "ECO2 check: %s, %s at %s: slack %s ps, from %s" $label [expr {$delay eq "max" ? "setup" : "hold"}] \
      $corner [sta::format_time [$path slack] 2] [get_full_name [$path startpoint]]]
  }
}
report_checks -path_delay max -through [get_pins spare_core_*/Y] -format full_clock_expanded -fields {cap slew fanout} -digits 1
report_checks -path_delay min -through [get_pins spare_core_*/Y] -format full_clock_expanded -digits 1

write_db $::env(ECO_DB)
