# ============================================================================
# repair.tcl : laypnr repair in the ECO prices period over area
# ============================================================================

# laypnr's setup repair stops where a step costs more area than the period
# that it gains is worth (1.2 % of area for 1 % of period by default). The
# ECO adds a few hundred cells to a die that is mostly free, so that price
# left the unit's paths 29 ps short; ECO_AREA_PER_PERIOD raises it.
if {[info exists ::env(ECO_AREA_PER_PERIOD)] && $::env(ECO_AREA_PER_PERIOD) ne ""} {
  set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
  puts "eco_route: area per period $::env(ECO_AREA_PER_PERIOD)"
}
