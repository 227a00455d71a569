# Synthesis of one level: gatesyn tools/synth.tcl TOP SOURCES.f CONSTRAINTS.sdc NETLIST.v
lassign $argv top source_list constraints netlist

set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner; macros last so the cells set the units
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
foreach macro_lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $macro_lib
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers stay as written, never stored inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set sources {}
set list_file [open $source_list]
foreach line [split [read $list_file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $list_file
read_slang -top $top {*}$sources
link_design $top

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $constraints

# the estimate ignores the constraints' 5% late derate, so give it here, and
# build to 95% of the period to leave placement some room
set_layout_estimate -figures {derate 0.05 aim 0.95}

# instantiated clock gates stay, the always-enabled ones included
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# the inner stages, written beside the netlist, guide the equivalence check
# effort: medium unless SYNTH_EFFORT names another
set effort medium
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort $::env(SYNTH_EFFORT)
}
# goal: SYNTH_GOAL, balanced unless named
set goal balanced
if {[info exists ::env(SYNTH_GOAL)] && $::env(SYNTH_GOAL) ne ""} {
  set goal $::env(SYNTH_GOAL)
}
synthesize -effort $effort -goal $goal -stages [file join [file dirname $netlist] stages]

report_results
report_cell_usage
report_design_area
write_verilog $netlist
