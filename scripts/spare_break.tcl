# Broken copy of a level for the spare report's selftest: one spare gate's
# input moves off its tie onto a register's data net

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
