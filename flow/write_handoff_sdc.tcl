# ============================================================================
# write_handoff_sdc.tcl : one mode's constraints, resolved on the final layout
# ============================================================================

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set platform_dir [setting PLATFORM_DIR]
set top          [setting HANDOFF_TOP]
set mode         [setting HANDOFF_MODE]
set corner       [setting HANDOFF_CORNER]
set process      [dict get {slow SS typical TT fast FF} $corner]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [setting HANDOFF_LEFS] {
  read_lef $lef
}

foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach library [setting HANDOFF_LIBS] {
  read_liberty $library
}

read_verilog [setting HANDOFF_NETLIST]
link_design $top
read_spef [setting HANDOFF_SPEF]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The committed SDC is read as sign-off reads it, one mode and corner to a
# session with the clock tree built, so that each port budget takes the
# reference register that sign-off timed against.
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc [setting HANDOFF_SDC]

set body [setting HANDOFF_OUT].body
write_sdc -no_timestamp -map_hpins -digits 4 $body

# The timer writes no units, so they are stated from the Liberty that the
# values were read in. An integrator's timer then refuses other units.
set prefixes {-15 f -12 p -9 n -6 u -3 m 0 {}}
foreach quantity {time capacitance} {
  set scale    [sta::unit_scale $quantity]
  set exponent [expr {round(log10($scale))}]
  if {abs($scale / pow(10, $exponent) - 1) > 1e-6 || ![dict exists $prefixes $exponent]} {
    error "$quantity unit of $scale is no plain SI unit"
  }
  set unit($quantity) [dict get $prefixes $exponent][sta::unit_suffix $quantity]
}

set input  [open $body]
set output [open [setting HANDOFF_OUT] w]
puts $output "# $top, $mode mode: the committed constraints as the timer resolved them"
puts $output "# on the final layout. Written by make handoff, not to be edited."
puts $output "set_units -time $unit(time) -capacitance $unit(capacitance)"
fcopy $input $output
close $input
close $output
file delete $body
