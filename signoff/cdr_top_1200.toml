# cdr_top at the 1.2 GHz speed grade, on the same layout as the other grade
include = ["signoff/cdr_top_1200.limits.toml", "signoff/cdr_top.common.toml"]
design = "designs/cdr_top_1200.json"

# the plan's estimate for the top with its lanes at 1.2 GHz: the dynamic parts of the base
# goal scaled with the clock rate (the specification's speed grades, the plan)
[[goal]]
figure = "power_mw"
max = 168.70

# modes: one constraint file a mode serves both grades, chosen by CDR_GRADE
[[mode]]
name = "func"
sdc = ["constraints/cdr_top.func.sdc"]
vars = { CDR_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/cdr_top.shift.sdc"]
vars = { CDR_GRADE = "1200" }

# the lanes, by their views at this grade
[[macro]]
name = "cdr_lane"
lef = "build/cdr_lane/cdr_lane.lef"
gds = "build/cdr_lane/cdr_lane.gds"
lib = { slow = "build/cdr_lane/cdr_lane_1200_slow.lib", typical = "build/cdr_lane/cdr_lane_1200_typical.lib", fast = "build/cdr_lane/cdr_lane_1200_fast.lib" }
