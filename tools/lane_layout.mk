# Lane layout: the router's own options, included by tools.mk

# The tree builder spends skew on timing unless -max_skew bounds it. 40 ps
# keeps rclk well inside its 80 ps and leaves the top most of clk_core's flat
# 100 ps. Clock pins must stay under 60 ps of slew at the typical corner.
LANE_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 -max_slew 55

LANE_TOOL_SETTINGS = CTS_ARGS="$(LANE_CTS_ARGS)"
