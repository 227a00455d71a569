# Worst slew on each top net that runs over a lane or an SRAM
#
# BLOCK_NET_RUNS lists the nets, BLOCK_NET_SLEWS takes one line a net: name,
# worst slew in ps over its pins, driver cell, and whether it switches.

source [file join [file dirname [info script]] load_design.tcl]
require_file $::env(BLOCK_NET_RUNS) "list of nets over blocks"
set_propagated_clock [all_clocks]

set runs [open $::env(BLOCK_NET_RUNS)]
set names [lmap line [split [string trim [read $runs]] "\n"] {lindex $line 0}]
close $runs
if {[llength $names] == 0} {
  fail "no nets in $::env(BLOCK_NET_RUNS)"
}

set out [open $::env(BLOCK_NET_SLEWS) w]
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    fail "net $name is not in the design"
  }
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $property])}]
    }
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1} {
    set driver [get_property [get_cells -of_objects $drivers] ref_name]
  } elseif {[llength [get_ports -quiet -of_objects $net]] > 0} {
    set driver port
  } else {
    fail "net $name has [llength $drivers] drivers"
  }
  set kind [expr {[string match TIE* $driver] ? "constant" : "switching"}]
  puts $out "$name [format %.2f $worst] $driver $kind"
}
close $out
say "nets       [llength $names]"
