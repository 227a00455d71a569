# Clock tree estimates
#
# The platform prices clock wires at 51 ohm/um, and the tree is routed on M5
# and M6 at about 19, so the tree is sized with M5's values.
set_wire_rc -clock -layer M5
