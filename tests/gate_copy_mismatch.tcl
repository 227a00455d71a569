# A routed top whose first clock gate copy takes its enable from another net, for the fold step's selftest

read_db $::env(MISMATCH_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *_copy1 [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm ENA]
    set other [[$inst findITerm SE] getNet]
    $enable disconnect
    $enable connect $other
    puts "moved [$inst getName]/ENA onto [$other getName]"
    write_db $::env(MISMATCH_OUT)
    exit 0
  }
}
puts "FAIL: no clock gate copy in $::env(MISMATCH_DB)"
exit 1
