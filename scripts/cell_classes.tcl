# Cells of a level by class, from its placed database to its routed one
#
# Run once a database with CELLS_DB set: the session classifies every cell of
# that database and writes it to CELLS_CENSUS, with the level's utilization as
# the floorplan check measures it. Run once more with CELLS_STAGES set to
# "stage census ..." in flow order, placed first and routed last: that session
# writes the table to REPORT_OUT. Fill and decap cells are listed but not
# counted. Every cell that no rule takes is listed, and so is every rule that
# takes no cell.

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Rules in order, the first match wins: class, what is matched (name or
# master), and a regular expression. The structural classes (fill, tap,
# macro, clock tree) are decided before these, and ECO cells by the stage that
# added them.
set rules {
  spare      name   {^spare_}
  hold       name   {^hold\d+$}
  setup      name   {^(rebuffer|split|remap|clone|gate_clone)\d+$}
  electrical name   {^(load_slew|max_length|max_cap|max_fanout|fanout|wire)\d+$}
  port       name   {^(input|output)\d+$}
  port       name   {^port_buffer_}
  scan       name   {_scan_mux$}
  scan       name   {^scan_(in|out)_buffer_\d+$}
  scan       name   {^scan_en_}
  scan       master {^DLL}
  logic      master {^TIE(HI|LO)}
  logic      name   {^_\d+_$}
  logic      name   {\$_}
  logic      name   {^u_[^/]*\.}
}
set classes {logic clock setup hold electrical port scan eco used_spare spare tap}

# Spares that a metal-only change took, by their current names (SPARE_USED:
# one "spare_name current_name" a line), are counted apart from the free ones
# in the changed database (SPARE_USED_DB) and in the table.
set used_spares [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  if {![info exists ::env(SPARE_USED_DB)] || $::env(SPARE_USED_DB) eq ""} {
    fail "SPARE_USED is set without SPARE_USED_DB"
  }
  if {![file readable $::env(SPARE_USED)]} {
    fail "no list of used spares $::env(SPARE_USED)"
  }
  set handle [open $::env(SPARE_USED)]
  while {[gets $handle line] >= 0} {
    if {[llength $line] == 2} {
      dict set used_spares [lindex $line 1] [lindex $line 0]
    } elseif {[string trim $line] ne ""} {
      fail "unparsed line of $::env(SPARE_USED): $line"
    }
  }
  close $handle
}

# ---------------------------------------------------------------------------
# census of one database

if {[info exists ::env(CELLS_DB)]} {
  foreach name {CELLS_DB CELLS_CONFIG CELLS_CENSUS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
  if {![file readable $::env(CELLS_DB)]} {
    fail "no database $::env(CELLS_DB)"
  }

  # The floorplan check reads the database and leaves its utilization in
  # globals. It ends the session on any failed check, routed utilization
  # among them, so its exit is turned into an error that is caught here.
  set ::env(CHECK_DESIGN) $::env(CELLS_DB)
  set ::env(CHECK_CONFIG) $::env(CELLS_CONFIG)
  rename exit real_exit
  proc exit {{code 0}} {
    return -code error "check_floorplan exit $code"
  }
  catch {source [file join [file dirname [info script]] check_floorplan.tcl]} check_result
  rename exit {}
  rename real_exit exit
  if {![info exists utilization]} {
    fail "the floorplan check gave no utilization for $::env(CELLS_DB): $check_result"
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Clock nets: every net on a clock pin, and backwards through the buffers,
  # inverters and clock gates that drive one.
  set clock_pin {^(CLK|[rw]?clk|clk_core)$}
  set clock_nets [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[regexp $clock_pin [[$iterm getMTerm] getName]] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![dict exists $clock_nets [$net getName]]} {
          dict set clock_nets [$net getName] 1
          lappend pending $net
        }
      }
    }
  }
  set clock_cells [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        dict set clock_cells [$inst getName] 1
        set input [$inst findITerm A]
      } elseif {[string match ICG* $master]} {
        set input [$inst findITerm CLK]
      } else {
        continue
      }
      set upstream [$input getNet]
      if {$upstream ne "NULL" && ![dict exists $clock_nets [$upstream getName]]} {
        dict set clock_nets [$upstream getName] 1
        lappend pending $upstream
      }
    }
  }

  set census [open $::env(CELLS_CENSUS) w]
  puts $census [format "utilization %.2f %.2f %.2f %.2f %s" $utilization $cell_area $macro_area $free_area $target]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set class ""
    set rule ""
    if {[$master isFiller]} {
      set class fill
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set class tap
    } elseif {[$master isBlock]} {
      set class macro
    } elseif {[dict exists $clock_cells $name]} {
      set class clock
    } elseif {[dict exists $used_spares $name] && [file normalize $::env(CELLS_DB)] eq [file normalize $::env(SPARE_USED_DB)]} {
      set class used_spare
    } else {
      set index 0
      foreach {rule_class field pattern} $rules {
        set subject [expr {$field eq "name" ? $name : $master_name}]
        if {[regexp $pattern $subject]} {
          set class $rule_class
          set rule $index
          break
        }
        incr index
      }
    }
    if {$class eq ""} {
      set class unclassified
    }
    puts $census [format "%s %s %s %.5f %s" $name $class $master_name $area $rule]
  }
  close $census
  puts "cell_classes: [llength [$block getInsts]] cells of [file tail $::env(CELLS_DB)] in $::env(CELLS_CENSUS)"
  exit 0
}

# ---------------------------------------------------------------------------
# table from the stages' censuses

foreach name {CELLS_STAGES REPORT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set stages {}
foreach {stage path} $::env(CELLS_STAGES) {
  if {![file readable $path]} {
    fail "no census of stage $stage ($path)"
  }
  lappend stages $stage
  set census [open $path]
  gets $census header
  lassign [split $header " "] word utilization($stage) cell_area($stage) macro_area($stage) free_area($stage) target
  if {$word ne "utilization"} {
    fail "$path has no utilization line"
  }
  set cells($stage) [dict create]
  while {[gets $census line] >= 0} {
    lassign [split $line " "] name class master area rule
    dict set cells($stage) $name [list $class $master $area $rule]
  }
  close $census
}
if {[llength $stages] < 2} {
  fail "CELLS_STAGES names [llength $stages] stage, needs the placed and the routed one at least"
}
set placed [lindex $stages 0]
set routed [lindex $stages end]

# the stage that added each routed cell; a used spare that was renamed is
# the cell that it was
set renamed_from [dict create]
dict for {current spare} $used_spares {
  if {$current ne $spare} {
    dict set renamed_from $current $spare
  }
}
set added_at [dict create]
dict for {name record} $cells($routed) {
  set earlier [expr {[dict exists $renamed_from $name] ? [dict get $renamed_from $name] : $name}]
  foreach stage $stages {
    if {[dict exists $cells($stage) $name] || [dict exists $cells($stage) $earlier]} {
      dict set added_at $name $stage
      break
    }
  }
}

# ECO cells are the ones that the ECO stage, where there is one, added
proc class_of {name record} {
  set class [lindex $record 0]
  if {$class ni {fill tap macro} && [dict exists $::cells(eco) $name] && [dict get $::added_at $name] eq "eco"} {
    return eco
  }
  return $class
}
if {![info exists cells(eco)]} {
  set cells(eco) [dict create]
}

foreach stage [list $placed $routed] {
  dict for {name record} $cells($stage) {
    set class [expr {$stage eq $routed ? [class_of $name $record] : [lindex $record 0]}]
    lassign $record - master area
    set key $stage,$class
    if {![info exists count($key)]} {
      set count($key) 0
      set total($key) 0.0
    }
    incr count($key)
    set total($key) [expr {$total($key) + $area}]
  }
}

# added by stage, removed, and resized in place
dict for {name record} $cells($routed) {
  set class [class_of $name $record]
  set stage [dict get $added_at $name]
  set earlier [expr {[dict exists $cells($placed) $name] || ![dict exists $renamed_from $name] ? $name : [dict get $renamed_from $name]}]
  if {$stage ne $placed} {
    incr added($class,$stage)
  } elseif {[lindex [dict get $cells($placed) $earlier] 1] ne [lindex $record 1]} {
    incr resized($class)
    set change [expr {[lindex $record 2] - [lindex [dict get $cells($placed) $earlier] 2]}]
    set resized_area($class) [expr {[info exists resized_area($class)] ? $resized_area($class) + $change : $change}]
  }
}
set renamed_to [dict create]
dict for {current spare} $renamed_from {
  dict set renamed_to $spare $current
}
dict for {name record} $cells($placed) {
  if {![dict exists $cells($routed) $name] && !([dict exists $renamed_to $name] && [dict exists $cells($routed) [dict get $renamed_to $name]])} {
    incr removed([lindex $record 0])
  }
}

set report [open $::env(REPORT_OUT) w]
proc say {line} {
  puts $line
  puts $::report $line
}
proc value {array_name key} {
  upvar #0 $array_name values
  expr {[info exists values($key)] ? $values($key) : 0}
}

say "level      $::env(CELLS_LEVEL)"
say "stages     [join $stages {, }]"
say ""
say [format "%-13s %8s %9s %8s %9s %7s %7s %8s %9s" class placed um2 routed um2 added removed resized um2]
foreach class [concat $classes unclassified] {
  if {[value count $placed,$class] == 0 && [value count $routed,$class] == 0} {
    continue
  }
  say [format "%-13s %8d %9.1f %8d %9.1f %7d %7d %8d %9.1f" $class \
    [value count $placed,$class] [value total $placed,$class] [value count $routed,$class] [value total $routed,$class] \
    [tcl::mathop::+ 0 {*}[lmap stage [lrange $stages 1 end] {value added $class,$stage}]] \
    [value removed $class] [value resized $class] [value resized_area $class]]
}
foreach stage [list $placed $routed] {
  set sum($stage) 0
  set sum_area($stage) 0.0
  foreach class [concat $classes unclassified] {
    incr sum($stage) [value count $stage,$class]
    set sum_area($stage) [expr {$sum_area($stage) + [value total $stage,$class]}]
  }
}
say [format "%-13s %8d %9.1f %8d %9.1f" total $sum($placed) $sum_area($placed) $sum($routed) $sum_area($routed)]
say [format "%-13s %8d %9.1f %8d %9.1f" "less taps" [expr {$sum($placed) - [value count $placed,tap]}] \
  [expr {$sum_area($placed) - [value total $placed,tap]}] [expr {$sum($routed) - [value count $routed,tap]}] \
  [expr {$sum_area($routed) - [value total $routed,tap]}]]
say [format "%-13s %8d %9.1f %8d %9.1f   (not counted)" fill [value count $placed,fill] [value total $placed,fill] \
  [value count $routed,fill] [value total $routed,fill]]
if {[value count $routed,macro] > 0} {
  say [format "%-13s %8d %9.1f %8d %9.1f   (not counted)" macro [value count $placed,macro] [value total $placed,macro] \
    [value count $routed,macro] [value total $routed,macro]]
}

# added cells by the stage that added them
say ""
say [format "%-13s %s" "added at" [join [lmap stage [lrange $stages 1 end] {format %8s $stage}] ""]]
foreach class [concat $classes unclassified] {
  set row [lmap stage [lrange $stages 1 end] {format %8d [value added $class,$stage]}]
  if {[tcl::mathop::+ 0 {*}$row] > 0} {
    say [format "%-13s %s" $class [join $row ""]]
  }
}

say ""
foreach stage [list $placed $routed] {
  say [format "utilization %-7s %.1f%% (cells %.0f um2, SRAMs %.0f um2, placeable %.0f um2), target %s%% +/- 2" \
    $stage $utilization($stage) $cell_area($stage) $macro_area($stage) $free_area($stage) $target]
}

# rules that took no cell in the routed database
set used [dict create]
dict for {name record} $cells($routed) {
  dict set used [lindex $record 3] 1
}
set index 0
foreach {rule_class field pattern} $rules {
  if {![dict exists $used $index]} {
    say "rule without cells: $rule_class $field $pattern"
  }
  incr index
}

# unclassified cells, each by name
set unclassified {}
dict for {name record} $cells($routed) {
  if {[lindex $record 0] eq "unclassified"} {
    lappend unclassified "$name [lindex $record 1]"
  }
}
say "unclassified cells: [llength $unclassified]"
foreach cell $unclassified {
  say "  $cell"
}
close $report
