# ============================================================================
# cts_post.tcl : SRAMs on the register tree, repair against the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# A leaf net of the tree may take an SRAM if its driver is a tree buffer and
# no clock gate stands between it and the root: a gated net would stop the
# SRAM clock with the registers that the gate serves.
proc ungated_leaf {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 32} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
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

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

if {[info exists ::sram_clock_pins] && [llength $::sram_clock_pins] > 0} {
  set clocks [lsort -unique [concat {*}[lmap entry $::sram_clock_pins { lindex $entry 1 }]]]

  # Leaf nets: those at register clock pins of the SRAMs' clocks
  set leaves {}
  set nets [get_nets -of_objects [all_registers -clock [get_clocks $clocks] -clock_pins]]
  foreach net [lsort -unique [lmap net $nets { get_full_name $net }]] {
    set net [$block findNet $net]
    set location [net_driver_location $net]
    if {$location ne "" && [ungated_leaf $net]} {
      lappend leaves [list $net {*}$location]
    }
  }
  if {[llength $leaves] == 0} {
    error "cts_post: no ungated leaf net of the register tree for the SRAMs"
  }

  foreach entry $::sram_clock_pins {
    set name [lindex $entry 0]
    set pin [[$block findInst $name] findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach leaf $leaves {
      lassign $leaf net lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
    $pin connect [lindex $best 0]
    puts [format "cts_post: %s on %s, %.1f um from its driver" $name [[lindex $best 0] getName] \
      [expr {[lindex $best 1] / double([$block getDbUnitsPerMicron])}]]
  }
}

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------

if {[info exists ::env(SCAN_CHAINS)] && [llength $::env(SCAN_CHAINS)] > 0} {
  source [file join [file dirname [info script]] scan_reorder.tcl]
}

# ----------------------------------------------------------------------------
# Repair against the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which
# the constraints look up once the tree is marked as built. Shift mode is
# repaired too.
source [file join [file dirname [info script]] modes.tcl]
if {[info exists ::env(ROUTER_HOOKS)] && [file exists $::env(ROUTER_HOOKS)/repair.tcl]} {
  source $::env(ROUTER_HOOKS)/repair.tcl
}
estimate_parasitics -placement

repair_timing_helper {*}$::env(CTS_REPAIR_ARGS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
