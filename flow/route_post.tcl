# ============================================================================
# route_post.tcl : timing repair on the extracted routing
# ============================================================================

# Global-route estimates leave a few ps of setup and hold either way. The
# router's own repair step reads extracted parasitics, so it is a hook of
# the router's and is sourced from its bindings.

# The port budgets take the register nearest the mean clock arrival as
# their reference, chosen as the constraints are read. They are read on
# extracted wires, as sign-off reads them: on the stage's estimates the
# choice moved the core-side inputs by 4 ps.
extract_parasitics -for_timing -exact -ext_model_file $::env(RCX_RULES)
source [file join [file dirname [info script]] modes.tcl]

if {[info exists ::env(ROUTER_HOOKS)] && [file exists $::env(ROUTER_HOOKS)/route_post.tcl]} {
  source $::env(ROUTER_HOOKS)/route_post.tcl
}

source [file join [file dirname [info script]] clock_slew_eco.tcl]
source [file join [file dirname [info script]] hold_eco.tcl]
