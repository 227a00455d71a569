# Scan stitch, then the spare clusters, which stay off the chains
source $::env(SCAN_STITCH_TCL)
source $::env(SPARES_TCL)
