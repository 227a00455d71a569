# Endpoints that each timing exception covers, in one level and mode

# The table of both levels and modes, from the counts of four sessions
if {[info exists ::env(EXCEPTION_TABLE)]} {
  set rows {}
  foreach {level mode counts} $::env(EXCEPTION_INPUTS) {
    if {![file readable $counts]} {
      puts "FAIL: no counts for $level in $mode ($counts)"
      exit 1
    }
    set file [open $counts]
    foreach line [split [string trim [read $file]] "\n"] {
      lassign $line command bound flags from to kinds count
      set key [list $level $from $to]
      dict set rows $key kinds [lsort -unique [concat [expr {[dict exists $rows $key kinds] ? [dict get $rows $key kinds] : {}}] $kinds]]
      dict lappend rows $key $mode $count
    }
    close $file
  }

  proc literal {names} {
    if {$names eq "-"} {
      return "any"
    }
    join [lmap name [split $names ","] {string cat "``" [string trim $name] "``"}] ", "
  }
  set table [list [list Level From To Kind func shift]]
  set failed 0
  dict for {key row} $rows {
    lassign $key level from to
    set line [list [string map {cdr_ ""} $level] [literal $from] [literal $to] [join [dict get $row kinds] ", "]]
    foreach mode {func shift} {
      if {![dict exists $row $mode]} {
        lappend line "not set"
      } elseif {[llength [lsort -unique [dict get $row $mode]]] == 1} {
        lappend line [lindex [dict get $row $mode] 0]
      } else {
        puts "FAIL: $level $from to $to covers [join [dict get $row $mode] " and "] endpoints in $mode, so its setup and hold exceptions differ"
        set failed 1
        lappend line [join [dict get $row $mode] " / "]
      }
    }
    lappend table $line
  }

  set widths {}
  foreach line $table {
    set column 0
    foreach cell $line {
      set length [string length $cell]
      if {$column >= [llength $widths]} {
        lappend widths $length
      } elseif {$length > [lindex $widths $column]} {
        lset widths $column $length
      }
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  proc table_line {line widths} {
    string trimright [join [lmap cell $line width $widths {format "%-*s" $width $cell}] "  "]
  }
  set text "$rule\n[table_line [lindex $table 0] $widths]\n$rule\n"
  foreach line [lrange $table 1 end] {
    append text "[table_line $line $widths]\n"
  }
  append text "$rule\n"
  set file [open $::env(EXCEPTION_TABLE) w]
  puts -nonewline $file $text
  close $file
  puts -nonewline $text

  # the constraints document must hold this table as written here
  set file [open $::env(EXCEPTION_DOC)]
  set document [read $file]
  close $file
  if {[string first $text $document] < 0} {
    puts "FAIL: the exception table in $::env(EXCEPTION_DOC) differs from $::env(EXCEPTION_TABLE)"
    set failed 1
  }
  exit $failed
}

# Every path exception is recorded as the constraints are read, with its objects.
set exceptions {}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
  rename $command sdc_$command
  proc $command {args} "
    lappend ::exceptions \[list $command \$args\]
    uplevel 1 \[list sdc_$command {*}\$args\]
  "
}

source [file join [file dirname [info script]] load_design.tcl]

set mode $::env(REPORT_MODE)
say "mode       $mode"
set failures {}
proc miss {message} {
  lappend ::failures $message
  say "FAIL: $message"
}

# registers that take a crossing only once a synchronized qualifier allows it
set qualified_captures {
  u_eb.read_word u_control.ctrl u_control.ctrl_restart
  u_regfile.access_addr u_regfile.access_we u_regfile.access_wdata u_cfg_port.cfg_rdata
}

proc object_kind {object} {
  if {[regexp {_p_([A-Za-z]+)$} $object -> kind]} {
    return $kind
  }
  return name
}

# a register's name without its bit and the tag that synthesis gives it
proc register_name {instance} {
  regsub {\[[0-9]+\]$} [regsub {\$.*$} $instance ""] ""
}

proc endpoint_kind {path_end} {
  set pin [$path_end pin]
  set name [get_full_name $pin]
  if {![regexp {^(.*)/([^/]+)$} $name -> instance port]} {
    return "output port"
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set path_pins [lmap path_pin [[$path_end path] pins] {get_full_name $path_pin}]
  set register [register_name $instance]

  # lane pins at the top, checked by the lane's timing model
  if {$master eq "cdr_lane"} {
    switch -regexp -- $port {
      {^lane_ctrl_toggle$} { return "synchronizer" }
      {^lane_ctrl\[} { return "qualified capture" }
      {^(core|phy)_rst_n$} { return "reset synchronizer" }
      {^scan_en$} { return "scan enable" }
    }
    return "other"
  }

  if {$port eq "SE" && [string match SDF* $master]} {
    return "scan enable"
  }
  # the top's clock gates take scan_en on their test pins
  if {$port eq "SE" && [string match ICG* $master]} {
    return "scan enable"
  }
  if {$port eq "D"} {
    # A flop with an asynchronous reset gets a scan mux in front of D, selected by scan_en.
    if {"${instance}_scan_mux/A2" in $path_pins || "${instance}_scan_mux/B2" in $path_pins} {
      return "scan enable"
    }
    if {[string match DFF* $master] && [regexp {(^|\.)u_sync_[a-z0-9_]+\.stage1$} $register]} {
      return "synchronizer"
    }
    if {$register in $::qualified_captures} {
      return "qualified capture"
    }
  }
  if {$port in {RESETN SETN} && [regexp {(^|\.)u_rst_[a-z0-9_]+\.stage[0-9]+$} $register]} {
    return "reset synchronizer"
  }
  return "other"
}

# A short name for a list of pins and ports, for the table.
proc describe {objects} {
  set names {}
  foreach object $objects {
    set name [regsub -all {\[[0-9]+\]} [get_full_name $object] ""]
    set name [regsub {\$[^/]*} $name ""]
    set name [regsub {/(CLK|D|RESETN|SETN)$} $name ""]
    set name [regsub {^u_lane[0-9]/} $name "u_lane{n}/"]
    set name [regsub {^phy[0-9]_} $name "phy{n}_"]
    set name [regsub {^(u_rst_[a-z_]+)\.stage[0-9]+$} $name {\1.stage*}]
    if {$name ni $names} {
      lappend names $name
    }
  }
  if {![llength $names]} {
    return "-"
  }
  join $names ", "
}

set count_file [open $::env(EXCEPTION_COUNTS) w]
set index 0
foreach exception $exceptions {
  lassign $exception command arguments
  incr index
  set points {-from {} -through {} -to {}}
  set bound ""
  set flags {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -from - -to - -through {
        dict lappend points $word {*}[concat {*}[lindex $arguments [incr i]]]
      }
      -setup - -hold - -rise - -fall - -ignore_clock_latency - -start - -end {
        lappend flags $word
      }
      default {
        set bound $word
      }
    }
  }
  set label "$index $command [string trim "$flags $bound"]"

  # what the exception names: ports, register clock pins and endpoint pins only
  set search {}
  foreach side {-from -through -to} {
    set objects [dict get $points $side]
    set loose {}
    foreach object $objects {
      set kind [object_kind $object]
      if {$kind ni {Pin Port}} {
        lappend loose "$kind [get_full_name $object]"
      } elseif {$side eq "-from" && $kind eq "Pin" && ![get_property $object is_register_clock]} {
        lappend loose "pin [get_full_name $object]"
      }
    }
    if {[llength $loose]} {
      miss "$label names [llength $loose] objects in $side that are not ports or its pins, such as [lindex $loose 0]"
    }
    if {[llength $objects]} {
      lappend search $side $objects
    }
  }

  # covered endpoints, one path each
  set path_ends [find_timing_paths {*}$search -path_delay max -group_path_count 1000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint]
  set kinds {}
  set reached {}
  foreach path_end $path_ends {
    set endpoint [get_full_name [$path_end pin]]
    if {[dict exists $reached $endpoint]} continue
    set kind [endpoint_kind $path_end]
    dict set reached $endpoint $kind
    dict incr kinds $kind
  }
  set unreached {}
  foreach object [dict get $points -to] {
    if {[object_kind $object] eq "Pin" && ![dict exists $reached [get_full_name $object]]} {
      lappend unreached [get_full_name $object]
    }
  }
  if {[llength $unreached]} {
    miss "$label names [llength $unreached] pins in -to that none of its paths reaches, such as [lindex $unreached 0]"
  }
  if {![dict size $reached]} {
    miss "$label matches no path"
  }
  if {[dict exists $kinds other]} {
    set others [dict keys [dict filter $reached value other]]
    miss "$label covers [llength $others] endpoints of no meant kind, such as [lindex $others 0]"
  }

  set from [describe [dict get $points -from]]
  set to [describe [concat [dict get $points -through] [dict get $points -to]]]
  set kind_names [lsort [dict keys $kinds]]
  say [format "%-3d %-15s %-26s %7d  %s -> %s (%s)" $index $command [string trim "$flags $bound"] \
         [dict size $reached] $from $to [join $kind_names ", "]]
  puts $count_file [list $command $bound $flags $from $to $kind_names [dict size $reached]]
}
close $count_file

say "exceptions [llength $exceptions]"
if {[llength $failures]} {
  exit 1
}
