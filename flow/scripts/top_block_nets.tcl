# Nets over the lanes and SRAMs after global route
#
# Slews from global routes read up to a quarter below the routed top's
# extraction, so this repair keeps TOP_BLOCK_NET_MARGIN percent in hand. The
# ECO repeats it on the routed top with extracted parasitics.

source $::env(TOP_BLOCK_NET_REPAIR_TCL)
set block [ord::get_db_block]

# Hold delay cells are slow repeaters, and one on a long path cost 10 ps of
# setup in a trial, so the repair takes buffers only, as the ECO does.
estimate_parasitics -global_routing
set_dont_use [get_lib_cells */HB*]
repair_nets_over_blocks $block $::env(TOP_BLOCK_NET_SLEW) $::env(TOP_BLOCK_NET_RUN) $::env(TOP_BLOCK_NET_MARGIN)
unset_dont_use [get_lib_cells */HB*]

# the new buffers placed and routed
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
