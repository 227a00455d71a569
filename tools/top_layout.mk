# Top layout: the router's own options, included by tools.mk

# The tree builder spends skew on timing unless -max_skew bounds it. 40 ps
# leaves the rest of clk_core's 100 ps to the lanes' trees and their balance
# against the top. Clock pins must stay under 60 ps of slew at the typical
# corner. The top's hook adds the nets to build on.
TOP_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 -max_slew 55

# the router's own settings for global route, sourced by the top's hook
TOP_ROUTE_SETTINGS = tools/top_route_settings.tcl

# the router's own settings for placement, and for the repairs after it
TOP_PLACE_SETTINGS = tools/top_place_settings.tcl
TOP_REPAIR_SETTINGS = tools/top_repair_settings.tcl
TOP_PLACE_TOOL_SETTINGS = PLACE_SETTINGS_TCL=$(CURDIR)/$(TOP_PLACE_SETTINGS)

TOP_TOOL_SETTINGS = CTS_ARGS="$(TOP_CTS_ARGS)" ROUTER_SETTINGS_TCL=$(CURDIR)/$(TOP_ROUTE_SETTINGS) \
                    REPAIR_SETTINGS_TCL=$(CURDIR)/$(TOP_REPAIR_SETTINGS)

# the router's own settings for the ECO on the routed top
TOP_ECO_SETTINGS = tools/top_eco_settings.tcl
