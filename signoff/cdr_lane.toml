# cdr_lane at the mission grade, 1.125 GHz, on the same layout as the other grade
include = ["signoff/cdr_lane.limits.toml", "signoff/cdr_lane.common.toml"]
design = "designs/cdr_lane.json"

# release 1.6's power recovery: release 1.5's figure for a lane less the
# plan's estimate (the specification's power section)
[[goal]]
figure = "power_mw"
max = 9.361

# modes: one constraint file a mode serves both grades, chosen by CDR_GRADE
[[mode]]
name = "func"
sdc = ["constraints/cdr_lane.func.sdc"]
vars = { CDR_GRADE = "base" }

[[mode]]
name = "shift"
sdc = ["constraints/cdr_lane.shift.sdc"]
vars = { CDR_GRADE = "base" }
