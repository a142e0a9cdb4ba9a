# Rows, keep-outs and well taps of the top

# Rows run over the whole core. The partitions and SRAMs cut them with their keep-outs,
# which leaves the lane strips along the die edges for the lane ports' buffers, the
# channels between the partitions, and the band. The placement check of sign-off
# indexes rows from the lowest one and fails on a gap between rows.
# Keep-outs and taps
# The rows between the two SRAMs of a buffer are under 14 um long; a lower minimum
# keeps them, and their end caps are taps.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 2
