# Taps and end caps

# Keep rows a little clear of the SRAMs; every row piece then starts and ends with a tap.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 1.08 \
    -halo_width_y 0.54
