# Broken copy of the lane for the reset-crossing selftest: u_input.valid
# moves from the PHY reset onto the core reset's rclk copy

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {RESET_DB RESET_BROKEN_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
read_db $::env(RESET_DB)
set block [ord::get_db_block]

proc reset_net {pattern} {
  set insts [lsearch -all -inline [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
  if {[llength $insts] != 1} {
    fail "[llength $insts] registers match $pattern"
  }
  set inst [[ord::get_db_block] findInst [lindex $insts 0]]
  set pin [$inst findITerm RESETN]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    fail "[$inst getName] has no reset net"
  }
  list $inst $pin [$pin getNet]
}

lassign [reset_net {u_input.valid$_DFF*_}] inst pin old
lassign [reset_net {u_control.loss_event$_DFF*_}] - - new
$pin disconnect
$pin connect $new
puts "reset_break: [$inst getName]/RESETN moved from [$old getName] to [$new getName]"
write_db $::env(RESET_BROKEN_DB)
