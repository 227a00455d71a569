# Track reserves for global routing
#
# The overflow that the repairs left at global route lay at the SRAM row's
# west end, where every lane's read data heads for the MIMO pins, and had free
# tracks under it. M4 to M7 therefore keep 15% of their tracks in reserve for
# detailed routing, not the platform's 25%. Set here, the placer keeps the
# platform's figure.

# the router's own options for this step's timing repair, kept apart with the
# other tool files
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
  source $::env(REPAIR_SETTINGS_TCL)
}
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15

# the router's own settings, kept apart with the other tool files
if {[info exists ::env(ROUTER_SETTINGS_TCL)]} {
  source $::env(ROUTER_SETTINGS_TCL)
}
