# The router's own check of a spliced design's wiring: opens, dead ends,
# rings and joints by metal alone. Sourced by the ECO's check step.
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  puts "FAIL: $wiring_faults wiring faults"
  exit 1
}
puts "ECO2 check: the router's wiring check finds no fault"
