# One mode's constraints of a routed level at one corner, standing alone
#
# The mode's SDC sets its port budgets against the register nearest the mean
# clock arrival, through a helper that it sources. Here each budget is moved by
# that register's clock arrival at this corner, early or late as the check
# takes it under OCV, so the file sources nothing and names no internal clock
# pin.

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_db $::env(SDC_DB)
read_spef $::env(SDC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE)

# the mode as the tool holds it, read back
set written $::env(SDC_OUT).written
write_sdc -no_timestamp $written

set input [open $written]
set lines [split [read $input] "\n"]
close $input
file delete $written

# clock arrival at a reference register, early or late
proc arrival {pin side} {
  set value [get_property [get_pins $pin] arrival_${side}_rise]
  if {![string is double -strict $value]} {
    fail "no $side clock arrival at $pin"
  }
  return [expr {round(10 * $value) / 10.0}]
}

# An input's launch takes the late arrival for setup and the early one for
# hold, and an output's capture the reverse. An input budget grows by the
# arrival and an output budget shrinks by it. A number can't carry the credit
# for the clock path that an output's register shares with the reference, so
# output slack reads worse, by that path's OCV, than against the register.
set arrival_side {input,-max max input,-min min output,-max min output,-min max}
set pattern {^(set_(input|output)_delay) (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\] (.*)(-max|-min)(.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set resolved 0
set references {}
set body {}
foreach line $lines {
  if {[regexp $pattern $line -> command direction delay clock before limit middle pin ports]} {
    set side [dict get $arrival_side $direction,$limit]
    set shift [arrival $pin $side]
    dict set references "$clock $side" $shift
    set delay [expr {$direction eq "input" ? $delay + $shift : $delay - $shift}]
    set line [format "%s %.1f -clock \[get_clocks {%s}\] %s%s%s%s" $command $delay $clock $before $limit $middle $ports]
    incr resolved
  }
  if {[string match "*-reference_pin*" $line]} {
    fail "unresolved reference pin: $line"
  }
  if {[regexp {^\s*source\s} $line]} {
    fail "the written constraints source a file: $line"
  }
  lappend body $line
}
if {$resolved == 0} {
  fail "no port budget against a clock arrival in $::env(SDC_MODE)"
}

set output [open $::env(SDC_OUT) w]
puts $output "# $::env(SDC_NAME), $::env(SDC_MODE_NAME) mode, written from the routed layout at the $::env(SDC_CORNER) corner"
puts $output "# Port budgets include the clock arrival at a register near each clock's mean, in ps:"
foreach key [lsort [dict keys $references]] {
  puts $output [format "#   %-10s %-4s %7.1f" {*}$key [dict get $references $key]]
}
puts $output [join $body "\n"]
close $output
puts "resolved $resolved port budgets: $references"
