# One level at one corner, for the project's own reports

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc require_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    fail "no $what ($path)"
  }
}

foreach name {REPORT_DB REPORT_LIBS REPORT_SDC REPORT_CORNER REPORT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

# libraries of the corner
foreach lib $::env(REPORT_LIBS) {
  require_file $lib "Liberty file"
  read_liberty $lib
}

# layout, as .odb or as DEF over its LEFs
set design_file $::env(REPORT_DB)
require_file $design_file "design database"
if {[file extension $design_file] eq ".def"} {
  foreach lef $::env(REPORT_LEFS) {
    require_file $lef "LEF"
    read_lef $lef
  }
  read_def $design_file
} else {
  read_db $design_file
}
if {[ord::get_db_block] eq "NULL"} {
  fail "$design_file holds no block"
}

require_file $::env(REPORT_SDC) "constraints"
read_sdc $::env(REPORT_SDC)

# parasitics
# Without SPEF the wires are estimated from placement, so the figures are estimates.
set spef ""
if {[info exists ::env(REPORT_SPEF)]} {
  set spef $::env(REPORT_SPEF)
}
if {$spef ne ""} {
  require_file $spef "SPEF"
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set report [open $::env(REPORT_OUT) w]
proc say {line} {
  puts $line
  puts $::report $line
}
say "design     [file tail $design_file]"
say "corner     $::env(REPORT_CORNER)"
say "parasitics $parasitics"
