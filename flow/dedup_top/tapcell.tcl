# Taps

# Rows stop two sites short of the sides of the macros, since a rail that
# ran up to a bank's side overlapped its obstruction. Pieces narrower than
# halfway between the partition channel and the slice channel are dropped,
# so the partition channels keep no rows and the slice channels keep theirs,
# at 14.1 um just over the least piece beside a macro that gets a tap. Above and below a
# macro one row is given up, so that no rail runs along the macro's edge
# into its obstruction.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0.108 \
  -halo_width_y 0.27 \
  -row_min_width [expr {($::env(TOP_PARTITION_CHANNEL) + $::env(TOP_SLICE_CHANNEL)) / 2.0}]
