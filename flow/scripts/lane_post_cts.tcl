# Timing repair once the clock tree stands
#
# The port budgets count from the tree's mean clock arrival, which the
# constraints can only find once the tree is built, so they are read again
# before repair. The flow has dropped SDC_FILE by now, so the Makefile passes
# the path as LANE_CONSTRAINTS.
set ::clock_tree_built 1
read_sdc $::env(LANE_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
