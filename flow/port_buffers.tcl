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

# A point inside the core beside a pin box, which detailed placement then
# legalizes
proc beside {box core dbu} {
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $dbu)}]
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# The buffers are kept as placed, since repair took out those it found no
# use for, core_rst_n's among them. A port that also feeds partition pins
# gets a buffer beside each of them: scan_clk and test_mode run about
# 500 um to the partitions, and the shift clock, which no tree serves in
# functional mode, reached them with 570 ps of slew.
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isDoNotTouch] ||
      [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set logic 0
  set block_pins {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      lappend block_pins $iterm
    }
    if {![string match BUF* [$master getName]]} {
      set logic 1
    }
  }
  # A port that repair has already buffered keeps that buffer, since later
  # repair took out such a buffer on core_rst_n (run t9).
  if {!$logic} {
    foreach iterm [$net getITerms] {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
    set_dont_touch [get_nets [$net getName]]
    continue
  }

  foreach iterm $block_pins {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set_dont_touch [insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] -buffer_name port_buffer \
      -net_name port_net -location [beside [$iterm getBBox] $core $dbu]]
  }
  set_dont_touch [insert_buffer -buffer_cell $buffer -net [$net getName] -buffer_name port_buffer \
    -net_name port_net -location [beside [$bterm getBBox] $core $dbu]]

  set_dont_touch [get_nets [[$bterm getNet] getName]]
  incr added
}
global_connect
puts "port_buffers: $added input ports buffered"
