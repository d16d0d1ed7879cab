# ============================================================================
# eco_util.tcl : procedures shared by the ECO stages
# ============================================================================

proc eco_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc eco_um {value} {
  format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Instance names as the chain reports and the netlist's escaped names give
# them, without the database's backslashes
proc eco_plain_name {name} {
  string map {\\ {}} $name
}

proc eco_is_filler {master} {
  expr {[$master getType] eq "CORE_SPACER"}
}

# ----------------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------------

# Every cell of release 1.1 but the fillers, with its place, as the first
# stage recorded it
proc eco_start_cells {} {
  global eco_start_memo
  if {[info exists eco_start_memo]} {
    return $eco_start_memo
  }
  set eco_start_memo [dict create]
  set file [open $::env(OBJECTS_DIR)/eco_start_cells.txt]
  while {[gets $file line] >= 0} {
    lassign $line name master x y orient status
    dict set eco_start_memo $name [list $master $x $y $orient $status]
  }
  close $file
  return $eco_start_memo
}

proc eco_new_insts {block} {
  set start [eco_start_cells]
  set found {}
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && ![eco_is_filler [$inst getMaster]]} {
      lappend found $inst
    }
  }
  return $found
}

# Nets with a pin on any of the given cells, power aside
proc eco_nets_of {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict values $nets
}

# Start cells that moved or changed master against the record. Removed
# ones are not counted here.
proc eco_moved_cells {block} {
  set moved {}
  dict for {name record} [eco_start_cells] {
    lassign $record master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] now_x now_y
    set now [list [[$inst getMaster] getName] $now_x $now_y [$inst getOrient]]
    if {$now ne [list $master $x $y $orient]} {
      lappend moved "$name ($master $x $y $orient, now $now)"
    }
  }
  return $moved
}

# Start cells set LOCKED, so that the legalizer moves only the new ones.
# The statuses are returned for eco_unlock.
proc eco_lock {block} {
  set start [eco_start_cells]
  set statuses [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [$inst getPlacementStatus] eq "PLACED"} {
      dict set statuses $name PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  return $statuses
}

proc eco_unlock {block statuses} {
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# A net's wiring in a few numbers, to tell which nets were routed again
proc eco_wire_key {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set box [$wire getBBox]
  list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Wires and guides of the nets are taken off, so that the incremental
# global route and the detailed route build them anew
proc eco_unroute {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
}
