# ============================================================================
# repair.tcl : laypnr hold repair pads only ends that miss
# ============================================================================

# By default laypnr's hold repair also pads ends that meet the hold margin
# narrowly, about 10 ps above it, which roughly doubled the hold buffers of
# the top. The level's margin is then the only reserve.
if {[info procs ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper {*}$args -hold_missed_only
  }
}
