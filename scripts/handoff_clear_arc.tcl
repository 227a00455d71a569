# Hand-off functional SDC: the bound through the core reset copy's clear
#
# The file alone, with the routed top, must time rst_core_n through the clear
# arc of u_rst_core_cfg's last stage into every D pin of the register port
# that it reaches, under the one-core-period bound, and every path must meet it.

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design cdr_top
read_spef $::env(CHECK_SPEF)
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  fail "$::env(CHECK_SDC) does not read: $message"
}

if {![sta::preset_clr_arcs_enabled]} {
  fail "$::env(CHECK_SDC) leaves the preset and clear arcs off"
}

# every D pin of the port that the copy's last stage reaches
set copy_outputs [get_pins -quiet u_rst_core_cfg.stage3*/QN]
if {[llength $copy_outputs] == 0} {
  fail "no output pin of the copy's last stage in the netlist"
}
set port_pins {}
foreach pin [get_pins -quiet u_cfg_port.*/D] {
  lappend port_pins [get_full_name $pin]
}
set reached {}
foreach pin [get_fanout -from $copy_outputs -endpoints_only -flat] {
  set name [get_full_name $pin]
  if {[lsearch -exact $port_pins $name] >= 0} {
    lappend reached $name
  }
}
if {[llength $reached] == 0} {
  fail "the copy's last stage reaches no D pin of the register port"
}

set paths [find_timing_paths -path_delay max -from [get_ports rst_core_n] -through $copy_outputs \
             -to [get_pins $reached] -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set timed {}
set worst 1e30
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    fail "$endpoint: the bound through the clear is not timed (slack $slack)"
  }
  lappend timed $endpoint
  set worst [expr {min($worst, $slack)}]
  puts [format "%-40s slack %8.1f ps" $endpoint $slack]
}

set untimed {}
foreach pin $reached {
  if {[lsearch -exact $timed $pin] < 0} {
    lappend untimed $pin
  }
}
if {[llength $untimed] > 0} {
  fail "no timed path from rst_core_n through the clear to [join $untimed {, }]"
}
if {$worst < 0} {
  fail [format "the bound through the clear is missed by %.1f ps" [expr {-$worst}]]
}
puts [format "PASS: %d D pins of the register port timed through the copy's clear, worst slack %.1f ps" \
        [llength $timed] $worst]
