# Taps, with the rows cut back by each macro's halo

set halo $::env(MACRO_HALO)
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo \
  -row_min_width 14
