# cdr_top at the mission grade, 1.125 GHz, on the same layout as the other grade
include = ["signoff/cdr_top.limits.toml", "signoff/cdr_top.common.toml"]
design = "design.json"

# release 1.7's 1.2 GHz grade on one layout: release 1.6's figure for the top with its lanes
# plus the plan's estimate at the base clocks, which reaches the 2% bound
# (the specification's speed grades, the plan). This replaces release 1.6's goal
# of the power recovery, whose job is done.
[[goal]]
figure = "power_mw"
max = 159.70

# modes: one constraint file a mode serves both grades, chosen by CDR_GRADE
[[mode]]
name = "func"
sdc = ["constraints/cdr_top.func.sdc"]
vars = { CDR_GRADE = "base" }

[[mode]]
name = "shift"
sdc = ["constraints/cdr_top.shift.sdc"]
vars = { CDR_GRADE = "base" }

# the lanes, by their views at this grade
[[macro]]
name = "cdr_lane"
lef = "build/cdr_lane/cdr_lane.lef"
gds = "build/cdr_lane/cdr_lane.gds"
lib = { slow = "build/cdr_lane/cdr_lane_slow.lib", typical = "build/cdr_lane/cdr_lane_typical.lib", fast = "build/cdr_lane/cdr_lane_fast.lib" }
