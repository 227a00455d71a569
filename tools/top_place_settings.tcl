# The router's own settings for the top's placement, sourced by the top's
# floorplan hook before the first repair; the database keeps them for the
# later steps and the ECO.
#
# Timing-driven placement and the placement's repair buffered and sized the
# top for speed wherever their estimate found room, and left paths with slack
# well beyond the setup target: on the locked outline the routed top then
# read 55.0% against the plan's 52% +/- 2. With this setting they give the
# slack beyond the target back as area (run 18).
set_opt_config -spend_slack 1
