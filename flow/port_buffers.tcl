# ============================================================================
# port_buffers.tcl : a buffer on every input port that still meets logic
# ============================================================================

# Port buffering leaves out inputs under case analysis (scan_clk, test_mode)
# and, at the top, every port. Sign-off wants a buffer at each port that
# switches in some mode. Clock ports are left to the tree builder, and nets
# kept untouched, the lane ports wired straight to partition pins, keep
# their direct wire.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set buffer $::env(PORT_BUFFER_CELL)

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isDoNotTouch] ||
      [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }

  # Beside the pin, inside the core; detailed placement legalizes it
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $dbu)}]
  insert_buffer -buffer_cell $buffer -net [$net getName] -buffer_name port_buffer \
    -net_name port_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr added
}
global_connect
puts "port_buffers: $added input ports buffered"
