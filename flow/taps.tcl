# Taps and row cuts around the macros

# Rows are cut 8 um from each macro's sides, which clears the pin channel on its west edge, and
# 1.08 um above and below. ASAP7 asks for a tap within 30 um along each well, so taps stand 25 um apart.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) -halo_width_x 8.0 -halo_width_y 1.08
