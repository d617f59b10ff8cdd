# ============================================================================
# tapcell.tcl : well taps and end caps of bonaire_top
# ============================================================================

# The rows beside the slices are only a few um long, and the stock minimum
# row width would leave them without taps.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 1
