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
#
# The tap is not loaded directly: hung on the tap net, whose driver also
# serves its own branch, the buffers of two banks stood 110 and 148 um from
# that driver and reached 74 and 78 ps of slew at SS (run t36). Each bank
# therefore gets a driver of its own, a twin of the tap's driver on the
# same input net beside it, and repeaters on the way to the bank where it
# lies more than SRAM_CLOCK_SPAN um off.
proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A point inside a macro moves to the macro's nearer side edge
proc outside_macros {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set gap [expr {2 * $dbu}]
      if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $gap}]
      } else {
        set x [expr {[$box xMax] + $gap}]
      }
    }
  }
  return [list $x $y]
}

proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

set span [expr {$::env(SRAM_CLOCK_SPAN) * $dbu}]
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
  set tap_driver [output_driver $tap]
  if {$tap_driver eq "" || ![string match BUF* [[[$tap_driver getInst] getMaster] getName]]} {
    error "sram_clocks: the tap [$tap getName] of $name has no buffer to twin"
  }
  set tap_buffer [$tap_driver getInst]
  set feed [[$tap_buffer findITerm A] getNet]
  lassign [$tap_buffer getLocation] dx dy

  # The bank's own driver beside the tap's driver
  set driver [odb::dbInst_create $block [$tap_buffer getMaster] sram_clock_driver_$index]
  set net [odb::dbNet_create $block sram_clock_tap_$index]
  $net setSigType CLOCK
  [$driver findITerm A] connect $feed
  [$driver findITerm Y] connect $net
  place_at $driver $dx $dy

  # Repeaters at equal steps on the straight line to the bank
  set length [expr {abs($x - $dx) + abs($y - $dy)}]
  set steps [expr {int(ceil($length / double($span)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set fraction [expr {$step / double($steps)}]
    lassign [outside_macros [expr {$dx + $fraction * ($x - $dx)}] [expr {$dy + $fraction * ($y - $dy)}]] rx ry
    set repeater [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_repeater_${index}_$step]
    set next [odb::dbNet_create $block sram_clock_tap_${index}_$step]
    $next setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $next
    place_at $repeater $rx $ry
    set net $next
  }

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer_$index]
  set pin_net [odb::dbNet_create $block sram_clock_net_$index]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $pin_net
  $pin connect $pin_net
  place_at $buffer $x $y
  puts [format "sram_clocks: %s from %s (%s), %d levels above %s, %.1f um away; own driver %.1f um off, %d repeaters" \
    $name [$feed getName] [$tap_buffer getName] $level [$leaf_buffer getName] [micron $distance] \
    [micron $length] [expr {$steps > 0 ? $steps - 1 : 0}]]
  incr index
}
global_connect

# The common step after the tree finds the SRAMs done
unset ::sram_clock_pins
source [file join [file dirname [file dirname [file normalize [info script]]]] cts_post.tcl]
