# ============================================================================
# grt_pre.tcl : both modes for the repair on global routes
# ============================================================================

source [file join [file dirname [info script]] modes.tcl]
