# Taps and endcaps
# Rows end 2 um from every macro, which is the macro's keep-out.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(TRS_MACRO_HALO) \
  -halo_width_y $::env(TRS_MACRO_HALO)
