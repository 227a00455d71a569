# The router's own settings for the top's ECO on the routed database
#
# At its default rate for area the setup repair stopped 11 ps short on the
# routed top; at 30 it sized the cells of those paths.
set_opt_config -area_per_period 30
# The placement's setting that gives slack beyond the target for area is kept
# in the database; on routed wires each such change means routing again, so
# the ECO's repairs keep what slack they find.
set_opt_config -spend_slack 0
