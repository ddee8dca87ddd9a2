# Rows are cut at the macro halos, so that no cell comes closer than the halo to a macro.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM) -row_min_width 14
