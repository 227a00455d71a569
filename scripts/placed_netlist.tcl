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
