# ROWS AND WELL TAPS
# Rows are cut within the macro halo, which is the keep-out around every macro.
# Taps stand 25 um apart in alternate rows, so every cell lies well within the kit's 30 um of one.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
