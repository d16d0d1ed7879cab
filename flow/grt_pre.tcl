# ============================================================================
# grt_pre.tcl : both modes for the repair on global routes
# ============================================================================

source [file join [file dirname [info script]] modes.tcl]

if {[info exists ::env(ROUTER_HOOKS)] && [file exists $::env(ROUTER_HOOKS)/repair.tcl]} {
  source $::env(ROUTER_HOOKS)/repair.tcl
}
