# Timing view of the routed lane for one corner, and its abstract
#
# Only one corner's libraries are loaded in a session, so that the fast view
# never takes the slow corner's delays.

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_SPEF)

write_timing_model -library_name cdr_lane_$::env(VIEW_CORNER) $::env(VIEW_LIB)

if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
