# cdr_lane at the mission grade, 1.125 GHz, on the same layout as the other grade
include = ["signoff/cdr_lane.limits.toml", "signoff/cdr_lane.common.toml"]
design = "designs/cdr_lane.json"

# release 1.7's 1.2 GHz grade on one layout: release 1.6's figure for a lane
# plus the plan's estimate at the base clocks, which reaches the 2% bound
# (the specification's speed grades, the plan). This replaces release 1.6's goal
# of the power recovery, whose job is done.
[[goal]]
figure = "power_mw"
max = 9.547

# modes: one constraint file a mode serves both grades, chosen by CDR_GRADE
[[mode]]
name = "func"
sdc = ["constraints/cdr_lane.func.sdc"]
vars = { CDR_GRADE = "base" }

[[mode]]
name = "shift"
sdc = ["constraints/cdr_lane.shift.sdc"]
vars = { CDR_GRADE = "base" }
