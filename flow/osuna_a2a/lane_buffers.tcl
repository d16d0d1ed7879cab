# ============================================================================
# lane_buffers.tcl : osuna_a2a lane port buffers in the strip
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# ----------------------------------------------------------------------------
# Cells over the partition row
# ----------------------------------------------------------------------------

# Global placement leaves a few cells over the partitions, where no row
# is, and legalizing would drop them into the strip below, far from their
# nets. They are lifted above the row first, clear of the halo.
source [file join [file dirname [info script]] plan.tcl]
set lift_y [expr {round(($::plan::partition_top + 2.5) * $dbu)}]
set band_bottom [$core yMin]
set lifted 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y >= $band_bottom && $y < $lift_y} {
    $inst setLocation $x $lift_y
    incr lifted
  }
}
puts "lane_buffers: $lifted cells lifted from over the partition row"

# ----------------------------------------------------------------------------
# Lane ports
# ----------------------------------------------------------------------------

# Each lane, lane clock and lane reset port meets a partition pin on the
# partition's south edge and gets one buffer in the strip under that pin,
# clear of the 2 um halo. Data and resets get the BUFx2 that the
# partition's constraints assume as their driver. The buffer and both its nets are kept, so that
# the lane order and the short runs stay as planned.
set lane_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set south_pin ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [[[$iterm getMTerm] getBBox] yMin] == 0} {
      set south_pin $iterm
    }
  }
  if {$south_pin eq ""} {
    continue
  }

  set pin_box [$south_pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$core yMin] + [[[$south_pin getInst] getBBox] yMin]) / 2.0 / $dbu - 1.0}]
  set cell [expr {[$bterm getName] in $clock_ports ? $::env(PORT_CLOCK_BUFFER_CELL) : $::env(LANE_BUFFER_CELL)}]
  $net setDoNotTouch 0
  set lane_buffer [insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name lane_buffer \
    -net_name lane_net -location [list $x $y]]
  set_dont_touch $lane_buffer
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $lane_buffer]]
  lappend lane_ports [$bterm getName]
}
puts "lane_buffers: [llength $lane_ports] lane ports buffered in the strip"

# ----------------------------------------------------------------------------
# Partition chain outputs
# ----------------------------------------------------------------------------

# A partition's scan_out pin drives its top port with no logic between, so
# the port gets a buffer in the strip above it, at the foot of the channel.
set chain_outputs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set from_partition 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isOutputSignal]} {
      set from_partition 1
    }
  }
  if {!$from_partition || [llength [$net getITerms]] != 1} {
    continue
  }

  set pin_box [$bterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$core yMin] / double($dbu) + $::plan::partition_y) / 2.0 - 1.0}]
  $net setDoNotTouch 0
  set_dont_touch [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [$net getName] \
    -buffer_name port_buffer -net_name port_net -location [list $x $y]]
  incr chain_outputs
}
puts "lane_buffers: $chain_outputs partition outputs buffered at their ports"

# ----------------------------------------------------------------------------
# Other ports
# ----------------------------------------------------------------------------

# The lane nets are kept, so the common port buffering passes them by
source [file join [file dirname [file dirname [file normalize [info script]]]] port_buffers.tcl]
