# Netlist of a placed level, and a copy for the equivalence check

read_db $::env(PLACED_DB)
write_verilog $::env(PLACED_NETLIST)

# The copy leaves out the ports in REMOVED_PORTS, such as the scan outputs,
# which the RTL ties low because the chains are stitched in the layout.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  regsub {\[\d+\]$} [$bterm getName] {} port
  if {$port in $::env(REMOVED_PORTS)} {
    # the layout keeps the scan ports' nets as placed
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
    odb::dbBTerm_destroy $bterm
  }
}

# Clock gate copies, with FOLD_GATE_COPIES set, go back into the gate that
# they were copied from. The equivalence check cannot pair a gate's latch
# with several in the netlist, and a copy is the same cell on the same clock,
# enable and test nets, which this step checks before it moves the copy's
# loads onto the gate's own output.
# the net that a clock net is buffered from, and the number of inverters on
# the way
proc clock_source {net} {
  set inverted 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [$net getName] $inverted]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set inverted [expr {1 - $inverted}]
    } else {
      return [list [$net getName] $inverted]
    }
  }
}
if {[info exists ::env(FOLD_GATE_COPIES)] && $::env(FOLD_GATE_COPIES) ne ""} {
  set folded 0
  foreach copy [$block getInsts] {
    if {![regexp {^(.*)_copy[0-9]+$} [$copy getName] -> gate_name]} {
      continue
    }
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL" || ![string match ICG* [[$copy getMaster] getName]]} {
      puts "FAIL: [$copy getName] is not a copy of a clock gate"
      exit 1
    }
    foreach pin {ENA SE} {
      if {[[$copy findITerm $pin] getNet] ne [[$gate findITerm $pin] getNet]} {
        puts "FAIL: [$copy getName] has its $pin on another net than $gate_name"
        exit 1
      }
    }
    if {[clock_source [[$copy findITerm CLK] getNet]] ne [clock_source [[$gate findITerm CLK] getNet]]} {
      puts "FAIL: [$copy getName] is clocked from another source than $gate_name"
      exit 1
    }
    set gated [[$gate findITerm GCLK] getNet]
    set copy_net [[$copy findITerm GCLK] getNet]
    foreach iterm [$copy_net getITerms] {
      if {[$iterm getInst] ne $copy} {
        $iterm disconnect
        $iterm connect $gated
      }
    }
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $copy_net
    incr folded
  }
  puts "clock gate copies folded into their gates: $folded"
}

# cells without a signal pin (taps) have no logic to compare
set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $::env(EQUIVALENCE_NETLIST)
