# Timing view of the placed lane for one corner, and its abstract
#
# Only one corner's libraries are loaded in a session, so that the fast view
# never takes the slow corner's delays.

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name cdr_lane_$::env(VIEW_CORNER) $::env(VIEW_LIB)

if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
