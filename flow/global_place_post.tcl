# After global placement

# Add the spares, then stitch the chains through every scan flop
source $::env(SPARES_TCL)
source $::env(SCAN_STITCH_TCL)
