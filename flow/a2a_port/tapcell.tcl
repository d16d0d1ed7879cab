# ============================================================================
# tapcell.tcl : a2a_port well taps and row end caps
# ============================================================================

# Taps stand 20 um apart in each row, so that no cell is farther than the
# 30 um that the kit allows from a tap on either of its wells.
tapcell \
  -distance       20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME)
