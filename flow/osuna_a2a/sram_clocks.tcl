# ============================================================================
# sram_clocks.tcl : osuna_a2a SRAM clock pins on buffers of their own
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A leaf net may serve an SRAM if no clock gate stands between it and the
# root, since a gated net would stop the SRAM clock with its registers
proc ungated_leaf {net} {
  set seen 0
  while {$seen < 32} {
    set driver [output_driver $net]
    if {$driver eq ""} {
      return 1
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 0
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr seen
  }
  return 1
}

# ----------------------------------------------------------------------------
# Leaf buffers
# ----------------------------------------------------------------------------

set clocks [lsort -unique [concat {*}[lmap entry $::sram_clock_pins { lindex $entry 1 }]]]
set leaves {}
set nets [get_nets -of_objects [all_registers -clock [get_clocks $clocks] -clock_pins]]
foreach name [lsort -unique [lmap net $nets { get_full_name $net }]] {
  set net [$block findNet $name]
  set driver [output_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || ![ungated_leaf $net]} {
    continue
  }
  lappend leaves [list [$driver getInst] {*}[[$driver getInst] getLocation]]
}
if {[llength $leaves] == 0} {
  error "sram_clocks: no ungated leaf buffer of the register tree for the SRAMs"
}

# ----------------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------------

# Each SRAM clock pin gets a buffer of its own at the pin. Hung on a leaf
# net directly, two SRAMs on one leaf reached 123 ps of slew at SS (run
# t17), and a buffer beside the leaf still left the 25 fF clock pin at the
# end of up to 78 um of wire. The buffer is fed from the tree a few levels
# above the nearest leaf, so that a bank captures ahead of the registers
# that launch its write data and address. A bank asks 50 ps of hold, and
# fed beside the leaves it captured 29 ps after them, for which 2,025 of
# its data pins took 6,984 hold buffers (run t20). Its read data had 165 ps
# of hold to spare.
set index 0
foreach entry $::sram_clock_pins {
  set name [lindex $entry 0]
  set pin  [[$block findInst $name] findITerm clk]
  set box  [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach leaf $leaves {
    lassign $leaf leaf_buffer lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $leaf_buffer $distance]
    }
  }
  lassign $best leaf_buffer distance

  # The tap lies SRAM_CLOCK_LEVELS buffers above the leaf
  set tap [[$leaf_buffer findITerm A] getNet]
  for {set level 1} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
    set driver [output_driver $tap]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set tap [[[$driver getInst] findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "sram_clocks: %s from %s, %d levels above %s, %.1f um away" $name [$tap getName] \
    $level [$leaf_buffer getName] [expr {$distance / double($dbu)}]]
  incr index
}
global_connect

# The common step after the tree finds the SRAMs done
unset ::sram_clock_pins
source [file join [file dirname [file dirname [file normalize [info script]]]] cts_post.tcl]
