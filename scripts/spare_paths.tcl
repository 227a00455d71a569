# Worst paths through the used spares, or each spare region's worst slack

# The constraints put the port delays at the registers' mean clock arrival, which needs the built tree.
set ::clock_tree_built 1
source [file join [file dirname [info script]] load_design.tcl]
set_propagated_clock [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sta_recovery_removal_checks_enabled 1

switch $::env(REPORT_CORNER) {
  slow {
    set delay_type max
    set check setup
  }
  fast {
    set delay_type min
    set check hold
  }
  default {
    fail "corner $::env(REPORT_CORNER) is neither slow nor fast"
  }
}
if {$spef eq ""} {
  fail "no extracted parasitics (REPORT_SPEF is not set)"
}
# The constraints time rst_core_n through the reset copy's clear arc only where the timer can.
if {[info commands sta::set_preset_clr_arcs_enabled] eq ""} {
  say "clear arcs untimed: no path from rst_core_n through u_rst_core_cfg.stage3 to the port's D pins"
}

# drivers that the SPEF leaves without parasitics
# A SPEF of another layout leaves the paths' nets bare, and their delays would be the pins' alone.
set unannotated [dict create]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    dict set unannotated $name 1
  }
}
proc check_parasitics {pin} {
  foreach driver [sta::net_driver_pins [get_nets -of_objects $pin]] {
    if {[dict exists $::unannotated [get_full_name $driver]]} {
      fail "[get_full_name $driver] has no parasitics in [file tail $::spef]"
    }
  }
}

# centre of a pin's cell, or of a port (um)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc centre {pin} {
  if {[get_property $pin is_port]} {
    set object [$::block findBTerm [get_full_name $pin]]
  } else {
    set object [sta::sta_to_db_inst [get_property $pin instance]]
  }
  if {$object eq "NULL"} {
    fail "[get_full_name $pin] is not in the layout"
  }
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc distance {from to} {
  lassign [centre $from] x0 y0
  lassign [centre $to] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc worst_end {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# worst slack at each region's registers
if {[info exists ::env(REGION_SLACK)] && $::env(REGION_SLACK) eq "1"} {
  if {![info exists ::env(SPARE_PLAN)]} {
    fail "SPARE_PLAN is not set"
  }
  require_file $::env(SPARE_PLAN) "spare plan"
  source $::env(SPARE_PLAN)
  if {![info exists spare_regions] || [llength $spare_regions] == 0} {
    fail "[file tail $::env(SPARE_PLAN)] sets no spare_regions"
  }
  set flops {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]] && ![string match spare_* $name]} {
      lappend flops $name $cell
    }
  }

  say "worst $check slack (ps) of the paths that end at each region's registers,"
  say "data pins and asynchronous set and reset pins (recovery and removal) apart"
  say [format "%-8s %9s %9s  %-44s %9s  %s" region registers data endpoint async endpoint]
  foreach region $spare_regions {
    lassign $region region_name patterns
    set registers {}
    foreach {name cell} $flops {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend registers $cell
          break
        }
      }
    }
    if {[llength $registers] == 0} {
      fail "region $region_name ($patterns) holds no register"
    }

    # Recovery and removal checks come in a path group of their own.
    set data_ends {}
    set async_ends {}
    foreach end [find_timing_paths -to $registers -path_delay $delay_type -group_path_count 1 -endpoint_path_count 1] {
      if {[$end check_role] in {recovery removal}} {
        lappend async_ends $end
      } else {
        lappend data_ends $end
      }
    }
    if {[llength $data_ends] == 0} {
      fail "region $region_name: no $check path ends at its registers"
    }
    set columns {}
    foreach end [list [worst_end $data_ends] [worst_end $async_ends]] {
      if {$end eq ""} {
        lappend columns [format "%9s  %-44s" - -]
        continue
      }
      foreach point [get_property $end points] {
        check_parasitics [get_property $point pin]
      }
      lappend columns [format "%9.1f  %-44s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
    }
    say [format "%-8s %9d %s %s" $region_name [llength $registers] {*}$columns]
  }
  close $report
  exit 0
}

# used spares, as plan name and current name
if {![info exists ::env(SPARE_USED)]} {
  fail "SPARE_USED is not set"
}
require_file $::env(SPARE_USED) "list of used spares"
set file [open $::env(SPARE_USED)]
set lines [split [read $file] "\n"]
close $file
set used {}
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  # The current name keeps odb's escaped brackets, which is the form get_cells takes.
  if {![regexp {^(\S+)\s+(\S+)$} $line -> spare current]} {
    fail "[file tail $::env(SPARE_USED)]: '$line' is not a spare and its current name"
  }
  set cell [get_cells -quiet $current]
  if {[llength $cell] != 1} {
    fail "used spare $spare: no cell $current"
  }
  lappend used $spare $cell
}
if {[llength $used] == 0} {
  fail "[file tail $::env(SPARE_USED)] lists no spare"
}

# worst path through each used spare's output
set rows {}
set paths [dict create]
foreach {spare cell} $used {
  set name [get_full_name $cell]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $output] != 1} {
    fail "used spare $name has [llength $output] outputs"
  }
  set end [worst_end [find_timing_paths -through $output -path_delay $delay_type \
    -group_path_count 1 -endpoint_path_count 1]]
  if {$end eq ""} {
    fail "used spare $name: no $check path through [get_full_name $output]"
  }

  set points [get_property $end points]
  set index [lsearch -exact [lmap point $points {get_full_name [get_property $point pin]}] [get_full_name $output]]
  if {$index < 0 || $index == [llength $points] - 1} {
    fail "used spare $name: [get_full_name $output] is not inside its worst path"
  }
  set out_point [lindex $points $index]
  set next [get_property [lindex $points $index+1] pin]

  # A flop's stage starts at its clock pin, which the data path leaves out.
  # The spare flops are rising-edge, so the launch is the clock pin's rise arrival.
  if {$index > 0 && [get_property [get_property [lindex $points $index-1] pin] instance] eq $cell} {
    set in_point [lindex $points $index-1]
    set input [get_property $in_point pin]
    set in_arrival [get_property $in_point arrival]
    set edge [expr {[$in_point edge] eq "^" ? "rise" : "fall"}]
  } elseif {$index == 0 && [get_property $cell is_sequential]} {
    set input [get_pins -of_objects $cell -filter "is_register_clock"]
    if {[llength $input] != 1} {
      fail "used spare $name has [llength $input] clock pins"
    }
    set in_arrival [get_property $input arrival_${delay_type}_rise]
    set edge rise
  } else {
    fail "used spare $name: no input pin of its own before [get_full_name $output]"
  }
  set drivers [sta::net_driver_pins [get_nets -of_objects $input]]
  if {[llength $drivers] != 1} {
    fail "[get_full_name $input] has [llength $drivers] drivers"
  }
  check_parasitics $input
  check_parasitics $output

  # The load is the output net's pin and wire capacitance, the larger of rise and fall at SS and the smaller at FF.
  set load [sta::capacitance_sta_ui [[get_nets -of_objects $output] capacitance [sta::cmd_corner] $delay_type]]

  # Two paths between the same registers are told apart by their pins.
  set key [lmap point $points {get_full_name [get_property $point pin]}]
  dict set paths $key [get_property $end slack]
  lappend rows [list $key $in_arrival $name [get_property $cell ref_name] [get_property [get_property $input liberty_port] name] \
    [expr {[get_property $out_point arrival] - $in_arrival}] \
    [expr {[get_property [lindex $points $index+1] arrival] - [get_property $out_point arrival]}] \
    [distance [lindex $drivers 0] $input] [distance $output $next] \
    [get_property $input slew_${delay_type}_$edge] $load \
    [get_property $end slack]]
}

# paths by slack, stages in path order
set numbers [dict create]
set order [lsort -real -index 1 [lmap {key slack} $paths {list $key $slack}]]
foreach item $order {
  dict set numbers [lindex $item 0] [expr {[dict size $numbers] + 1}]
}

say ""
say "worst $check path through each used spare's output"
say [format "%-4s %9s  %s" path "slack ps" "startpoint -> endpoint"]
foreach item $order {
  lassign $item key slack
  say [format "%-4d %9.1f  %s -> %s" [dict get $numbers $key] $slack [lindex $key 0] [lindex $key end]]
}
say ""
say "stage of each used spare: cell delay from its input pin on the path, wire delay to the next pin,"
say "distance (um, x plus y, centre to centre) from the input's driver and to the next cell"
say [format "%-4s %-32s %-18s %-6s %8s %8s %8s %8s %8s %8s %9s" path spare cell input "cell ps" "wire ps" \
  "from um" "to um" "slew ps" "load fF" "slack ps"]
foreach row [lsort -command {apply {{a b} {
  set by_path [expr {[dict get $::numbers [lindex $a 0]] - [dict get $::numbers [lindex $b 0]]}]
  expr {$by_path != 0 ? $by_path : [lindex $a 1] < [lindex $b 1] ? -1 : 1}
}}} $rows] {
  lassign $row key in_arrival name master input cell_delay wire_delay from to slew load slack
  say [format "%-4d %-32s %-18s %-6s %8.1f %8.1f %8.1f %8.1f %8.1f %8.2f %9.1f" [dict get $numbers $key] \
    $name [regsub {_ASAP7_75t_\w+$} $master ""] $input $cell_delay $wire_delay $from $to $slew $load $slack]
}

# paths that end at the changed flops and at the read data bit
set targets {}
foreach {spare cell} $used {
  if {[get_property $cell is_sequential]} {
    foreach pin {D RESETN} {
      lappend targets [get_pins -of_objects $cell -filter "name == $pin"]
    }
  }
}
set read_bit [get_cells -quiet {u_regfile.ack_rdata\[10\]$*}]
if {[llength $read_bit] != 1} {
  fail "no single register u_regfile.ack_rdata\[10\]"
}
lappend targets [get_pins -of_objects $read_bit -filter "name == D"]

say ""
say "$check slack (ps) of the paths that end at each pin, worst from each startpoint"
foreach pin $targets {
  if {[llength $pin] != 1} {
    fail "a flop of the change lacks its D or RESETN pin"
  }
  set ends [find_timing_paths -to $pin -path_delay $delay_type -group_path_count 1000 -endpoint_path_count 1000]
  if {[llength $ends] >= 1000} {
    fail "over 1000 paths end at [get_full_name $pin], so a startpoint may be missed"
  }
  set worst [dict create]
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set slack [get_property $end slack]
    if {![dict exists $worst $start] || $slack < [dict get $worst $start]} {
      dict set worst $start $slack
    }
  }
  if {[dict size $worst] == 0} {
    fail "no $check path ends at [get_full_name $pin]"
  }
  set starts [lsort -real -stride 2 -index 1 $worst]
  foreach {start slack} $starts {
    say [format "%-48s %-46s %9.1f" "  [get_full_name $pin]" $start $slack]
  }
  say [format "%-48s %-46s %9.1f" "worst [get_full_name $pin]" "startpoints: [dict size $worst]" [lindex $starts 1]]
}
close $report
