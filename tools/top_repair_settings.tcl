# The router's own option for the top's repairs after placement, sourced by
# the top's clock-tree and global-route hooks
#
# After the tree and after global route the flow's timing repair sized every
# cell together, for slack and area, whichever ends failed: at global route
# five failing ends brought 9,967 cells resized (6,883 up) and 1,064 buffers
# (run 18, trial 18c). With -few_cells it changes only the cells of the
# failing paths. The flow's helper is wrapped so that every repair of these
# steps takes the option.
rename ::repair_timing_helper ::flow_repair_timing_helper
proc ::repair_timing_helper {args} {
  ::flow_repair_timing_helper {*}$args -few_cells
}
