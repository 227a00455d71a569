# Spare cells of one level against its spare plan
#
# SPARE_DB names the level's .odb and SPARE_PLAN its plan. After a metal-only
# change, SPARE_USED may name a file of the spares it used, one a line as
# plan name and current name. Every item prints PASS or FAIL, and the script
# exits 1 if any item failed or an input could not be read.

proc fail {message} {
  puts "FAIL: $message"
  if {[info exists ::report]} {
    puts $::report "FAIL: $message"
    close $::report
  }
  exit 1
}

foreach name {SPARE_DB SPARE_PLAN REPORT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set inputs {SPARE_DB SPARE_PLAN}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  lappend inputs SPARE_USED
}
foreach name $inputs {
  if {![file readable $::env($name)]} {
    fail "cannot read $name ($::env($name))"
  }
}

# plan
set plan $::env(SPARE_PLAN)
if {[catch {source $plan} message]} {
  fail "plan [file tail $plan] does not load: $message"
}
foreach name {spare_mix spare_ties spare_groups spare_regions} {
  if {![info exists $name] || [llength [set $name]] == 0} {
    fail "plan [file tail $plan] sets no $name"
  }
}
if {![info exists spare_reach_exempt]} {
  set spare_reach_exempt {}
}
if {[llength $spare_mix] % 3 != 0} {
  fail "spare_mix is not a list of kind, cell and count"
}
foreach role {tielo tiehi} {
  if {![dict exists $spare_ties $role]} {
    fail "spare_ties names no $role cell"
  }
}
set kinds {}
set flop_count 0
foreach {kind master count} $spare_mix {
  if {![string is integer -strict $count] || $count < 1} {
    fail "spare_mix gives $kind a count of '$count'"
  }
  lappend kinds $kind
  if {[regexp {^(DFF|SDF)} $master]} {
    set flop_count [expr {max($flop_count, $count)}]
  }
}
foreach group $spare_groups {
  lassign $group group_name patterns clusters clocks
  if {[llength $group] != 4 || ![string is integer -strict $clusters] || $clusters < 1} {
    fail "spare group '$group' is not name, patterns, clusters and clocks"
  }
  if {[llength $clocks] < $flop_count} {
    fail "spare group $group_name names [llength $clocks] clocks for $flop_count flops a cluster"
  }
}
foreach region $spare_regions {
  lassign $region region_name patterns bound
  if {[llength $region] != 3 || ![string is double -strict $bound]} {
    fail "spare region '$region' is not name, patterns and bound"
  }
}

# database
if {[catch {read_db $::env(SPARE_DB)} message]} {
  fail "cannot read $::env(SPARE_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(SPARE_DB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]

set report [open $::env(REPORT_OUT) w]
proc say {line} {
  puts $line
  puts $::report $line
}
set failures 0
set items 0
proc verdict {ok message} {
  incr ::items
  if {$ok} {
    say "PASS: $message"
  } else {
    incr ::failures
    say "FAIL: $message"
  }
}
proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown ...
  }
  join $shown ", "
}

say "design     [$block getName] ([file tail $::env(SPARE_DB)])"
say "plan       [file tail $plan]"

# planned spares: name -> group, cluster prefix, kind, cell, clock port (flops only)
set ties [list tielo [dict get $spare_ties tielo] lo tielo_d [dict get $spare_ties tielo] lo_d \
  tiehi [dict get $spare_ties tiehi] hi]
set planned [dict create]
set tie_nets [dict create]
set prefixes {}
foreach group $spare_groups {
  lassign $group group_name patterns clusters clocks
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set prefix spare_${group_name}_$cluster
    lappend prefixes $prefix
    set names {}
    foreach {role master suffix} $ties {
      lappend names ${prefix}_$role [list $group_name $prefix $role $master ""]
      dict set tie_nets ${prefix}_$suffix [list ${prefix}_$role $prefix]
    }
    foreach {kind master count} $spare_mix {
      for {set n 0} {$n < $count} {incr n} {
        set clock [expr {[regexp {^(DFF|SDF)} $master] ? [lindex $clocks $n] : ""}]
        lappend names ${prefix}_$kind$n [list $group_name $prefix $kind $master $clock]
      }
    }
    foreach {name record} $names {
      if {[dict exists $planned $name]} {
        fail "the plan gives two spares the name $name"
      }
      dict set planned $name $record
    }
  }
}

# used spares: plan name -> current name, and back
set used [dict create]
set used_by_current [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set file [open $::env(SPARE_USED)]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    # Names are taken as text, not as Tcl lists, to keep odb's escaped brackets.
    if {![regexp {^(\S+)\s+(\S+)$} $line -> spare current]} {
      fail "[file tail $::env(SPARE_USED)]: '$line' is not a spare and its current name"
    }
    if {![dict exists $planned $spare]} {
      fail "[file tail $::env(SPARE_USED)]: $spare is not a spare of the plan"
    }
    if {[dict exists $used $spare] || [dict exists $used_by_current $current]} {
      fail "[file tail $::env(SPARE_USED)]: $spare or $current is listed twice"
    }
    dict set used $spare $current
    dict set used_by_current $current $spare
  }
  if {[dict size $used] == 0} {
    fail "[file tail $::env(SPARE_USED)] lists no spare"
  }
}
set left_out [expr {[dict size $used] ? ", [dict size $used] used spares left out" : ""}]

# spares in the database
set found [dict create]
set extra {}
set wrong_cell {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![dict exists $planned $name]} {
    lappend extra "$name ([[$inst getMaster] getName])"
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $planned $name] 3]} {
    lappend wrong_cell "$name ([[$inst getMaster] getName])"
  } else {
    dict set found $name $inst
  }
}
# a renamed spare counts under its plan name
set renamed_left {}
dict for {spare current} $used {
  if {$current eq $spare} {
    continue
  }
  if {[dict exists $found $spare]} {
    lappend renamed_left $spare
  }
  set inst [$block findInst $current]
  if {$inst eq "NULL"} {
    dict unset found $spare
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $planned $spare] 3]} {
    dict unset found $spare
    lappend wrong_cell "$current as $spare ([[$inst getMaster] getName])"
  } else {
    dict set found $spare $inst
  }
}
if {[dict size $found] + [llength $extra] + [llength $wrong_cell] == 0} {
  fail "no spare cells (spare_*) in [file tail $::env(SPARE_DB)]"
}

# counts by kind and group
set roles [concat $kinds tielo tielo_d tiehi]
set want [dict create]
set have [dict create]
set taken [dict create]
dict for {name record} $planned {
  lassign $record group_name prefix kind
  dict incr want $group_name,$kind
  if {[dict exists $found $name]} {
    dict incr have $group_name,$kind
    if {[dict exists $used $name]} {
      dict incr taken $group_name,$kind
    }
  }
}
set group_names [lmap group $spare_groups {lindex $group 0}]
say ""
if {[dict size $used] == 0} {
  say "spares by kind and group, found/planned"
  say [format "%-8s %s %11s" kind [join [lmap group $group_names {format %11s $group}] ""] total]
} else {
  say "spares by kind and group, found/planned, and of those found the used and the free"
  say [format "%-8s %s %11s %5s %5s" kind [join [lmap group $group_names {format "%11s %5s %5s" $group used free}] ""] \
    total used free]
}
set total_want 0
set total_have 0
set total_taken 0
foreach role $roles {
  set row {}
  set role_want 0
  set role_have 0
  set role_taken 0
  foreach group $group_names {
    set planned_count [expr {[dict exists $want $group,$role] ? [dict get $want $group,$role] : 0}]
    set found_count [expr {[dict exists $have $group,$role] ? [dict get $have $group,$role] : 0}]
    set used_count [expr {[dict exists $taken $group,$role] ? [dict get $taken $group,$role] : 0}]
    if {[dict size $used] == 0} {
      lappend row [format %11s $found_count/$planned_count]
    } else {
      lappend row [format "%11s %5d %5d" $found_count/$planned_count $used_count [expr {$found_count - $used_count}]]
    }
    incr role_want $planned_count
    incr role_have $found_count
    incr role_taken $used_count
  }
  if {[dict size $used] == 0} {
    say [format "%-8s %s %11s" $role [join $row ""] $role_have/$role_want]
  } else {
    say [format "%-8s %s %11s %5d %5d" $role [join $row ""] $role_have/$role_want $role_taken [expr {$role_have - $role_taken}]]
  }
  incr total_want $role_want
  incr total_have $role_have
  incr total_taken $role_taken
}
set missing {}
foreach name [dict keys $planned] {
  if {![dict exists $found $name]} {
    lappend missing $name
  }
}
set message "$total_have of $total_want planned spares in place ([llength $group_names] groups, [llength $prefixes] clusters)"
if {[dict size $used] > 0} {
  append message ", $total_taken of them used and [expr {$total_have - $total_taken}] free"
}
if {[llength $missing] > 0} {
  append message ", [llength $missing] missing such as [some $missing]"
}
if {[llength $extra] > 0} {
  append message ", [llength $extra] not in the plan such as [some $extra]"
}
if {[llength $wrong_cell] > 0} {
  append message ", [llength $wrong_cell] on the wrong cell such as [some $wrong_cell]"
}
verdict [expr {$total_have == $total_want && [llength $extra] == 0 && [llength $wrong_cell] == 0}] "counts: $message"

set unplaced {}
dict for {name inst} $found {
  if {![$inst isPlaced]} {
    lappend unplaced $name
  }
}
verdict [expr {[llength $unplaced] == 0}] \
  "placement: [expr {[dict size $found] - [llength $unplaced]}] of [dict size $found] spares placed[expr {[llength $unplaced] ? ", unplaced: [some $unplaced]" : ""}]"

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# used spares
# The database keeps no record of where a spare stood before the change, so a
# used cell is held to its cluster instead: no farther from the cluster's
# tielo cell than the farthest free spare of any cluster stands from its own.
if {[dict size $used] > 0} {
  set spread 0.0
  dict for {name inst} $found {
    set prefix [lindex [dict get $planned $name] 1]
    if {![dict exists $used $name] && [dict exists $found ${prefix}_tielo] && [$inst isPlaced]} {
      set spread [expr {max($spread, [distance [centre $inst] [centre [dict get $found ${prefix}_tielo]]])}]
    }
  }
  set used_faults {}
  set used_lines {}
  dict for {spare current} $used {
    lassign [dict get $planned $spare] group_name prefix kind master clock
    if {$current ne $spare && $spare in $renamed_left} {
      lappend used_faults "$spare still stands beside $current"
    }
    set inst [$block findInst $current]
    if {$inst eq "NULL"} {
      lappend used_faults "no cell $current for $spare"
      lappend used_lines [format "%-22s %-7s %-36s %s" $spare $kind $current missing]
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend used_faults "$current is [[$inst getMaster] getName], not $master"
    }
    if {![$inst isPlaced]} {
      lappend used_faults "$current unplaced"
      lappend used_lines [format "%-22s %-7s %-36s %s" $spare $kind $current unplaced]
      continue
    }
    lassign [centre $inst] x y
    lappend used_lines [format "%-22s %-7s %-36s %7.2f %7.2f" $spare $kind $current $x $y]
    if {![dict exists $found ${prefix}_tielo]} {
      lappend used_faults "$current has no ${prefix}_tielo to stand by"
    } elseif {[distance [list $x $y] [centre [dict get $found ${prefix}_tielo]]] > $spread} {
      lappend used_faults [format "%s %.1f um from %s_tielo" $current [distance [list $x $y] [centre [dict get $found ${prefix}_tielo]]] $prefix]
    }

    # at least one input off the ties, and an output with a load
    set ties_of_cluster [list ${prefix}_lo ${prefix}_lo_d ${prefix}_hi]
    set inputs_off 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ($clock ne "" && $pin eq "CLK")} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          set load_name [[$load getInst] getName]
          if {$load_name eq $current || ![$load isInputSignal]} {
            continue
          }
          # a used tie counts as such only where it feeds more than its cluster's free spares
          if {$kind in {tielo tielo_d tiehi} && [dict exists $found $load_name] && ![dict exists $used $load_name]
              && [lindex [dict get $planned $load_name] 1] eq $prefix} {
            continue
          }
          incr loaded
        }
        incr loaded [llength [$net getBTerms]]
      } elseif {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni $ties_of_cluster)} {
        incr inputs_off
      }
    }
    if {$inputs_off == 0 && $kind ni {tielo tielo_d tiehi}} {
      lappend used_faults "$current has every input on its ties"
    }
    if {$loaded == 0} {
      lappend used_faults "$current drives no load"
    }
  }

  say ""
  say "used spares, centre (um)"
  say [format "%-22s %-7s %-36s %7s %7s" spare kind "current name" x y]
  foreach line $used_lines {
    say $line
  }
  verdict [expr {[llength $used_faults] == 0}] \
    [format "used: %d spares, each on its planned cell within %.1f um of its cluster's tie, with an input off the ties and a load%s" \
      [dict size $used] $spread [expr {[llength $used_faults] ? ", faults: [some $used_faults]" : ""}]]
}

# reach from each region's registers to the nearest spare of each kind
foreach kind $kinds {
  set kind_places($kind) {}
  set free_places($kind) {}
}
dict for {name inst} $found {
  set kind [lindex [dict get $planned $name] 2]
  if {[info exists kind_places($kind)] && [$inst isPlaced]} {
    lappend kind_places($kind) [centre $inst]
    if {![dict exists $used $name]} {
      lappend free_places($kind) [centre $inst]
    }
  }
}
# registers in the plan's exempt areas lie outside the regions' bounds and are reported apart
set registers [dict create]
set kept_out {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
      && ![dict exists $used_by_current [$inst getName]]} {
    lassign [centre $inst] x y
    set inside 0
    foreach exempt $spare_reach_exempt {
      lassign $exempt x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set inside 1
      }
    }
    if {$inside} {
      lappend kept_out [list [$inst getName] $x $y]
    } else {
      dict set registers [$inst getName] $inst
    }
  }
}

# largest distance from any of the places {name x y} to the nearest of the spares {x y}, and where
proc farthest {places spares} {
  set worst -1.0
  set farthest ""
  foreach place $places {
    lassign $place name x y
    set nearest ""
    foreach spare $spares {
      set distance [distance [list $x $y] $spare]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne "" && $nearest > $worst} {
      set worst $nearest
      set farthest $name
    }
  }
  list $worst $farthest
}

say ""
say "largest distance (um) from a register of the region to the nearest spare of each kind,"
say "cell centre to cell centre, along x plus along y"
say [format "%-9s %9s %6s %s" region registers bound [join [lmap kind $kinds {format %7s $kind}] ""]]
set region_lines {}
foreach region $spare_regions {
  lassign $region region_name patterns bound
  set places {}
  dict for {name inst} $registers {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend places [list $name {*}[centre $inst]]
        break
      }
    }
  }
  if {[llength $places] == 0} {
    fail "region $region_name ($patterns) holds no register"
  }
  set region_places($region_name) $places
  set row {}
  set over {}
  foreach kind $kinds {
    if {[llength $kind_places($kind)] == 0} {
      lappend row [format %7s none]
      lappend over "$kind (no spare placed)"
      continue
    }
    lassign [farthest $places $kind_places($kind)] worst farthest
    lappend row [format %7.1f $worst]
    if {$worst > $bound} {
      lappend over [format "%s %.1f um at %s" $kind $worst $farthest]
    }
  }
  say [format "%-9s %9d %6.1f %s" $region_name [llength $places] $bound [join $row ""]]
  lappend region_lines [list [expr {[llength $over] == 0}] \
    [format "reach: region %s, %d registers, every kind within %.1f um%s" $region_name [llength $places] $bound \
      [expr {[llength $over] ? ", over: [some $over]" : ""}]]]
}
if {[llength $kept_out]} {
  lassign [farthest $kept_out [concat {*}[lmap kind $kinds {set kind_places($kind)}]]] worst farthest
  say [format "%-9s %9d %6s %7.1f um to the nearest spare, at %s (no bound)" exempt [llength $kept_out] - $worst $farthest]
}
foreach line $region_lines {
  verdict {*}$line
}

# what the change left: the same registers to the nearest free spare, for the record only
if {[dict size $used] > 0} {
  say ""
  say "largest distance (um) from a register of the region to the nearest free spare of each kind,"
  say "without a bound, the [dict size $used] used spares taken out"
  say [format "%-9s %9s %6s %s" region registers bound [join [lmap kind $kinds {format %7s $kind}] ""]]
  foreach region $spare_regions {
    set region_name [lindex $region 0]
    set row {}
    foreach kind $kinds {
      if {[llength $free_places($kind)] == 0} {
        lappend row [format %7s none]
      } else {
        lappend row [format %7.1f [lindex [farthest $region_places($region_name) $free_places($kind)] 0]]
      }
    }
    say [format "%-9s %9d %6s %s" $region_name [llength $region_places($region_name)] - [join $row ""]]
  }
  if {[llength $kept_out]} {
    lassign [farthest $kept_out [concat {*}[lmap kind $kinds {set free_places($kind)}]]] worst farthest
    say [format "%-9s %9d %6s %7.1f um to the nearest free spare, at %s" exempt [llength $kept_out] - $worst $farthest]
  }
}

# clock nets: every net on a clock pin, and back through the cells that drive one
set clock_pin {^(CLK|[rw]?clk|clk_core)$}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set clock_nets [dict create]
set pending {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm isInputSignal] && ([$mterm getSigType] eq "CLOCK" || [regexp $clock_pin [$mterm getName]])} {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![dict exists $clock_nets [$net getName]]} {
        dict set clock_nets [$net getName] 1
        lappend pending $net
      }
    }
  }
}
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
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

# A flop's clock goes back to its port through buffers and inverters only.
# Before the tree is built the port's own net is on the pin.
proc clock_source {net} {
  set cells 0
  set inverters 0
  while {$cells <= 64} {
    if {$net eq "NULL"} {
      return [list "" $cells $inverters "an unconnected net"]
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [list [[lindex $ports 0] getName] $cells $inverters ""]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list "" $cells $inverters "undriven net [$net getName]"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return [list "" $cells $inverters "[$inst getName] ($master)"]
    }
    incr cells
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inverters
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list "" $cells $inverters "a path of over 64 cells"]
}

# pins of every spare; a used one is judged above and here only for its clock and supplies
set tie_faults {}
set clock_faults {}
set clock_input_faults {}
set driving {}
set dangling 0
set scan_faults {}
set supply_faults {}
set supply_pins 0
set touchable {}
set free_flops 0
set tie_inputs 0
set clock_depths {}
dict for {name inst} $found {
  lassign [dict get $planned $name] group_name prefix kind master clock
  set tie [expr {$kind in {tielo tielo_d tiehi}}]
  set flop [expr {$clock ne ""}]
  set free [expr {![dict exists $used $name]}]
  if {$free && $flop} {
    if {![$inst isDoNotTouch]} {
      incr free_flops
    }
    if {[$block findInst ${name}_scan_mux] ne "NULL"} {
      lappend scan_faults "$name has a scan mux"
    }
  } elseif {$free && ![$inst isDoNotTouch]} {
    lappend touchable $name
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      incr supply_pins
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend supply_faults "$name/$pin on $net_name"
      }
      continue
    }
    if {$free && $pin in {SI SE}} {
      lappend scan_faults "$name/$pin"
    }
    if {[$iterm isOutputSignal]} {
      if {!$free || $tie || $net eq "NULL"} {
        continue
      }
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        lappend driving "$name/$pin on $net_name"
      } else {
        incr dangling
      }
      continue
    }
    if {$flop && $pin eq "CLK"} {
      lassign [clock_source $net] port cells inverters problem
      if {$problem ne ""} {
        lappend clock_faults "$name/CLK meets $problem"
      } elseif {$port ne $clock} {
        lappend clock_faults "$name/CLK on port $port, planned $clock"
      } elseif {$inverters % 2} {
        lappend clock_faults "$name/CLK inverted by $inverters inverters"
      } else {
        lappend clock_depths $cells
      }
      continue
    }
    if {$net ne "NULL" && ([dict exists $clock_nets $net_name] || [$net getSigType] eq "CLOCK")} {
      lappend clock_input_faults "$name/$pin on $net_name"
    }
    if {!$free} {
      continue
    }
    if {$flop && $pin eq "D" && $net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver ne "" && [string match *_scan_mux [[$driver getInst] getName]]} {
        lappend scan_faults "$name/D from [[$driver getInst] getName]"
      }
    }
    set want [expr {!$flop ? "${prefix}_lo" : $pin eq "D" ? "${prefix}_lo_d" : "${prefix}_hi"}]
    incr tie_inputs
    if {$net_name ne $want} {
      lappend tie_faults "$name/$pin on $net_name, not $want"
    }
  }
}

# each tie net: its own tie cell, no port, loads of its own cluster only
# A used spare may keep some pins on its ties, and a net may have lost loads to the change.
set net_faults {}
set tie_loads 0
set used_tie_loads 0
dict for {net_name tie} $tie_nets {
  lassign $tie tie_name prefix
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend net_faults "no net $net_name"
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set load [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      lappend drivers $load
    } elseif {[$iterm isInputSignal]} {
      if {[dict exists $used_by_current $load]} {
        set load [dict get $used_by_current $load]
        incr used_tie_loads
      } else {
        incr tie_loads
      }
      if {![dict exists $found $load] || [lindex [dict get $planned $load] 1] ne $prefix} {
        lappend net_faults "$net_name loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[dict exists $used $tie_name]} {
    set tie_name [dict get $used $tie_name]
  }
  if {$drivers ne [list $tie_name]} {
    lappend net_faults "$net_name driven by [expr {[llength $drivers] ? [join $drivers { and }] : {nothing}}], not $tie_name"
  }
  foreach port [$net getBTerms] {
    lappend net_faults "$net_name reaches port [$port getName]"
  }
}

say ""
verdict [expr {[llength $tie_faults] == 0}] \
  "tie inputs: [expr {$tie_inputs - [llength $tie_faults]}] of $tie_inputs spare inputs (clock pins aside) on their own cluster's tie$left_out[expr {[llength $tie_faults] ? ", off it: [some $tie_faults]" : ""}]"
verdict [expr {[llength $net_faults] == 0}] \
  "tie nets: [dict size $tie_nets] nets driven by their own cluster's tie cell, $tie_loads loads$left_out[expr {[dict size $used] ? " ($used_tie_loads of their pins still on a tie)" : ""}][expr {[llength $net_faults] ? ", faults: [some $net_faults]" : ""}]"
set depth_range [expr {[llength $clock_depths] ? "[tcl::mathfunc::min {*}$clock_depths] to [tcl::mathfunc::max {*}$clock_depths]" : "no"}]
verdict [expr {[llength $clock_faults] == 0}] \
  "flop clocks: [llength $clock_depths] spare flops reach their planned clock port through $depth_range buffers and inverters[expr {[llength $clock_faults] ? ", faults: [some $clock_faults]" : ""}]"
verdict [expr {[llength $driving] == 0}] \
  "outputs: no spare output drives a load ([llength $driving] do[expr {$dangling ? ", $dangling on loadless nets" : ""}])$left_out[expr {[llength $driving] ? ": [some $driving]" : ""}]"
verdict [expr {[llength $scan_faults] == 0}] \
  "scan: no spare with a scan pin or behind a scan mux$left_out[expr {[llength $scan_faults] ? ", faults: [some $scan_faults]" : ""}]"
verdict [expr {[llength $clock_input_faults] == 0}] \
  "clock nets: no spare input but the flops' clock pins on one of [dict size $clock_nets] clock nets[expr {[llength $clock_input_faults] ? ", on one: [some $clock_input_faults]" : ""}]"
verdict [expr {[llength $supply_faults] == 0}] \
  "supplies: [expr {$supply_pins - [llength $supply_faults]}] of $supply_pins supply pins on supply nets[expr {[llength $supply_faults] ? ", off them: [some $supply_faults]" : ""}]"
verdict [expr {[llength $touchable] == 0}] \
  "dont_touch: every spare gate and tie, [llength $touchable] without it, $free_flops spare flops left free for the tree builder$left_out[expr {[llength $touchable] ? ": [some $touchable]" : ""}]"

say ""
if {$failures > 0} {
  say "FAIL: spare report, $failures of $items items failed"
  close $report
  exit 1
}
say "spare report: PASS, $items items"
close $report
