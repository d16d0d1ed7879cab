# ============================================================================
# modes.tcl : functional and shift constraints side by side
# ============================================================================

# In shift, scan_clk drives every domain, so the crossings, which have no
# hold check in func, become hold paths between two trees. Repair and the
# reports see both modes once shift has a scene at each corner. Sourced
# after the clock tree is built, and again in each later session.
set ::clock_tree_built 1
set scenes [lmap scene [sta::scenes] { $scene name }]
if {[lsearch -glob $scenes shift_*] < 0} {
  set_mode func
  read_sdc $::env(FLOW_SDC_FILE)

  # Scan links are timed in shift alone, as sign-off times them. The flow
  # leaves scan_en free in func only so that its net gets a buffer tree,
  # and setup repair would otherwise buffer the links for the core clock.
  set_false_path -to [get_pins -quiet */SI]

  # The shift scenes come first: the port budgets look up the mean clock
  # arrival in them as the constraints are read.
  set_mode shift
  foreach corner $scenes {
    define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
  }
  read_sdc $::env(SHIFT_SDC_FILE)
  set_mode func
}
