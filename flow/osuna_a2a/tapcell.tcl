# ============================================================================
# tapcell.tcl : osuna_a2a well taps and row end caps
# ============================================================================

# Taps stand 20 um apart in each row, within the kit's 30 um of every cell.
# Rows stop 2 um short of each SRAM so that no cell blocks its M4 pins.
tapcell \
  -distance       20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   2.0 \
  -halo_width_y   2.0
