# Broken copies of a level for the spare report's selftests: one spare gate's
# input moves off its tie onto a register's data net (SPARE_BROKEN_DB), and,
# where SPARE_CLOCK_BROKEN_DB is set, one clock inverter (CKINVDC) is put in
# front of one spare flop's clock pin, which makes its inverter count odd

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {SPARE_DB SPARE_BROKEN_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(SPARE_DB)]} {
  fail "cannot read $::env(SPARE_DB)"
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# first spare gate by name, and the first register by name with a driven D
set gates {}
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name]} {
    if {![regexp {^(DFF|SDF|TIE)} $master]} {
      lappend gates $name
    }
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    lappend registers $name
  }
}
if {[llength $gates] == 0} {
  fail "no spare gate in $::env(SPARE_DB)"
}
set gate [$block findInst [lindex [lsort $gates] 0]]
set target ""
foreach name [lsort $registers] {
  set net [[[$block findInst $name] findITerm D] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set target $net
    break
  }
}
if {$target eq ""} {
  fail "no register with a data net in $::env(SPARE_DB)"
}

# The gate and its tie net are dont_touch, which stops any connection change.
set pin ""
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal]} {
    set pin $iterm
    break
  }
}
set tie [$pin getNet]
$gate setDoNotTouch 0
$tie setDoNotTouch 0
$pin disconnect
$pin connect $target
$tie setDoNotTouch 1
$gate setDoNotTouch 1
puts "spare_break: [$gate getName]/[[$pin getMTerm] getName] moved from [$tie getName] to [$target getName]"

write_db $::env(SPARE_BROKEN_DB)

if {![info exists ::env(SPARE_CLOCK_BROKEN_DB)] || $::env(SPARE_CLOCK_BROKEN_DB) eq ""} {
  exit 0
}
# the clock break alone: the gate's input goes back to its tie first
$gate setDoNotTouch 0
$tie setDoNotTouch 0
$pin disconnect
$pin connect $tie
$tie setDoNotTouch 1
$gate setDoNotTouch 1

set flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
if {[llength $flops] == 0} {
  fail "no spare flop in $::env(SPARE_DB)"
}
set flop [$block findInst [lindex [lsort $flops] 0]]
set clk [$flop findITerm CLK]
set clock_net [$clk getNet]
if {$clk eq "NULL" || $clock_net eq "NULL"} {
  fail "spare flop [$flop getName] has no clock net"
}
set master [[ord::get_db] findMaster CKINVDCx5p33_ASAP7_75t_R]
if {$master eq "NULL"} {
  fail "no CKINVDCx5p33_ASAP7_75t_R in the libraries"
}
set inverter [odb::dbInst_create $block $master selftest_ckinv]
set inverted [odb::dbNet_create $block selftest_inverted]
set flop_touch [$flop isDoNotTouch]
set net_touch [$clock_net isDoNotTouch]
$flop setDoNotTouch 0
$clock_net setDoNotTouch 0
$clk disconnect
$clk connect $inverted
[$inverter findITerm A] connect $clock_net
[$inverter findITerm Y] connect $inverted
$clock_net setDoNotTouch $net_touch
$flop setDoNotTouch $flop_touch
puts "spare_break: [$flop getName]/CLK moved from [$clock_net getName] behind [$inverter getName] ([$master getName])"

write_db $::env(SPARE_CLOCK_BROKEN_DB)
