# Reset-domain crossings of one level's netlist, as rows for the table

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {RESET_DB RESET_LEVEL RESET_ROWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(RESET_DB)]} {
  fail "cannot read $::env(RESET_DB)"
}
read_db $::env(RESET_DB)
set block [ord::get_db_block]

# cell kinds
proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} [$master getName]]}
}
proc reset_pin {iterm} {
  expr {[[$iterm getMTerm] getName] in {RESETN SETN}}
}

# register name without bit, escape, synthesis cell suffix or gate copy number
proc register {name} {
  regsub {\$_.*$} [string map {\\ ""} $name] "" name
  regsub -all {\[[0-9]+\]} $name "" name
  regsub {_copy[0-9]+$} $name "" name
  return $name
}

# Sources of a net, back through combinational cells: registers, ports and
# constants. test_mode is left out, since it holds every reset off in scan
# alone.
set sources_of [dict create]
proc sources {net} {
  global sources_of
  if {$net eq "NULL"} {
    return {constant}
  }
  set key [$net getName]
  if {[dict exists $sources_of $key]} {
    return [dict get $sources_of $key]
  }
  dict set sources_of $key {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] ne "test_mode"} {
      lappend found "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[sequential $inst]} {
      lappend found [$inst getName]
    } elseif {[string match TIE* [[$inst getMaster] getName]]} {
      lappend found constant
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[sources [$input getNet]]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set sources_of $key $found
  return $found
}

# reset domain of every register with an asynchronous reset, named after its
# reset synchronizer, or after the port for the synchronizer's own stages
set domain [dict create]
set flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || ![sequential $inst]} {
    continue
  }
  set roots {}
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[reset_pin $iterm]} {
      incr pins
      foreach source [sources [$iterm getNet]] {
        if {$source ne "constant"} {
          lappend roots $source
        }
      }
    }
  }
  if {$pins == 0} {
    continue
  }
  if {[llength $roots] == 0} {
    fail "the reset of $name traces to constants alone"
  }
  set names [lmap root [lsort -unique $roots] {
    expr {[string match "port *" $root] ? [lindex $root 1] : [regsub {\.stage[0-9]+$} [register $root] ""]}
  }]
  dict set domain $name [list [join [lsort -unique $names] +] [lsort -unique $roots]]
  incr flops
}
if {$flops == 0} {
  fail "no register with an asynchronous reset in $::env(RESET_DB)"
}

# Sequential pins and ports that a net reaches through combinational cells.
# Scan inputs are left out: the flops' SI and the scan muxes' scan side (B1,
# B2) of the flops with an asynchronous reset, which scan_en holds off.
set reach_of [dict create]
proc reach {net} {
  global reach_of
  set key [$net getName]
  if {[dict exists $reach_of $key]} {
    return [dict get $reach_of $key]
  }
  dict set reach_of $key {}
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match *_scan_mux [$inst getName]] && $pin in {B1 B2}} {
      continue
    }
    if {[sequential $inst]} {
      if {$pin ni {CLK SI SE}} {
        lappend found [list [$inst getName] $pin]
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[reach [$output getNet]]
      }
    }
  }
  set found [lsort -unique $found]
  dict set reach_of $key $found
  return $found
}

# Every path from a register with an asynchronous reset to a pin that is not
# in the same reset domain. A reset pin whose domain the source itself names
# is the reset's own tree.
set rows [dict create]
set paths {}
dict for {name entry} $domain {
  lassign $entry from roots
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach target [reach [$iterm getNet]] {
      lassign $target to pin
      if {$to eq "port"} {
        set kind "output ports"
        set shown [register $pin]
      } else {
        if {[string match spare_* $to]} {
          continue
        }
        set target_inst [$block findInst $to]
        set master [$target_inst getMaster]
        if {[dict exists $domain $to]} {
          lassign [dict get $domain $to] to_domain to_roots
          if {$to_domain eq $from} {
            continue
          }
          if {$pin in {RESETN SETN} && $name in $to_roots} {
            continue
          }
          set kind [expr {$pin in {RESETN SETN} ? "resets of $to_domain" : "$to_domain registers"}]
          set shown [register $to]
        } elseif {[$master isBlock]} {
          set kind "[$master getName] pins"
          set shown [register $pin]
        } elseif {[string match ICG* [$master getName]]} {
          set kind "clock gates"
          set shown [register $to]
        } else {
          set kind "registers without a reset"
          set shown [lindex [split [register $to] .] 0]
        }
      }
      set target [expr {$to eq "port" ? "port $pin" : "[register $to]/$pin"}]
      lappend paths [join [list $from $kind [register $name] $target] "\t"]
      set source [register $name]
      if {$kind eq "registers without a reset" || $kind eq "clock gates" || [string match "fakeregfile* pins" $kind]} {
        set source [lindex [split $source .] 0]
      }
      dict lappend rows [list $from $kind] $source $shown
    }
  }
}

# one line a crossing: level, domain, what it reaches, sources, targets
set file [open $::env(RESET_ROWS) w]
dict for {key pairs} $rows {
  lassign $key from kind
  set sources {}
  set targets {}
  foreach {source target} $pairs {
    lappend sources $source
    lappend targets $target
  }
  puts $file [join [list $::env(RESET_LEVEL) $from $kind [join [lsort -unique $sources] ", "] [join [lsort -unique $targets] ", "]] "\t"]
}
close $file

# every register and pin behind the rows, for review
set file [open [file rootname $::env(RESET_ROWS)].pairs w]
puts $file [join [lsort -unique $paths] "\n"]
close $file
puts "reset crossings: $::env(RESET_LEVEL), $flops registers with an asynchronous reset in [llength [lsort -unique [lmap {name entry} $domain {lindex $entry 0}]]] domains, [dict size $rows] kinds of crossing"
