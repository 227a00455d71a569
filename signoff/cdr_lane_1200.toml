# cdr_lane at the 1.2 GHz speed grade, on the same layout as the other grade
include = ["signoff/cdr_lane_1200.limits.toml", "signoff/cdr_lane.common.toml"]
design = "designs/cdr_lane_1200.json"

# the plan's estimate for a lane at 1.2 GHz: the dynamic parts of the base
# goal scaled with the clock rate (the specification's speed grades, the plan)
[[goal]]
figure = "power_mw"
max = 10.19

# modes: one constraint file a mode serves both grades, chosen by CDR_GRADE
[[mode]]
name = "func"
sdc = ["constraints/cdr_lane.func.sdc"]
vars = { CDR_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/cdr_lane.shift.sdc"]
vars = { CDR_GRADE = "1200" }
