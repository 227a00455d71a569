# Cells out of the top's south strip, scan stitch, then the spare clusters,
# which stay off the chains
if {[info exists ::env(SOUTH_STRIP_TCL)]} {
  source $::env(SOUTH_STRIP_TCL)
}
source $::env(SCAN_STITCH_TCL)
source $::env(SPARES_TCL)
