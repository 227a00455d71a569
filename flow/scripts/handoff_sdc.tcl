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
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_NAME_TOP)
read_spef $::env(SDC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE)

# A mode that times a path through a preset or clear arc turns the timer's
# switch for those arcs on. The switch is no SDC command, so the file sets it
# itself, after the mode's own comment on the block, and a timer without it
# stops on that line rather than leave the bound untimed.
set input [open $::env(SDC_MODE)]
set mode_lines [split [read $input] "\n"]
close $input
set switch_guard [lsearch -regexp $mode_lines {set_preset_clr_arcs_enabled}]
set clear_block {}
if {$switch_guard >= 0} {
  if {[info commands sta::preset_clr_arcs_enabled] eq "" || ![sta::preset_clr_arcs_enabled]} {
    fail "$::env(SDC_MODE) times preset and clear arcs, and this timer left them off"
  }
  set first $switch_guard
  while {$first > 0 && [string match "#*" [lindex $mode_lines [expr {$first - 1}]]]} {
    incr first -1
  }
  if {$first == $switch_guard} {
    fail "no comment gives the reason for the clear-arc block in $::env(SDC_MODE)"
  }
  set clear_block [lrange $mode_lines $first [expr {$switch_guard - 1}]]
  lappend clear_block "sta::set_preset_clr_arcs_enabled 1"
}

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
if {$clear_block ne ""} {
  if {[lsearch -regexp $body {^set_disable_timing -from \{?RESETN\}? -to \{?QN\}? }] < 0
      || [lsearch -regexp $body {^ *-through \[get_pins \{[^\}]*/QN\}\]}] < 0} {
    fail "the clear-arc block of $::env(SDC_MODE) left no disabled arc or no bound through a clear in the written file"
  }
  set body [concat $clear_block $body]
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
