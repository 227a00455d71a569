# cdr_top at the mission grade, 1.125 GHz, on the same layout as the other grade
include = ["signoff/cdr_top.limits.toml", "signoff/cdr_top.common.toml"]
design = "design.json"

# release 1.6's power recovery: release 1.5's figure for the top with its lanes less the
# plan's estimate (the specification's power section)
[[goal]]
figure = "power_mw"
max = 156.61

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
