# ============================================================================
# eco_netlist.tcl : release hold cells added and joined to the top
# ============================================================================

source [file join [file dirname [info script]] eco_util.tcl]

read_db $::env(RESULTS_DIR)/eco_1_start.odb
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set unit  u_rel_hold

# ----------------------------------------------------------------------------
# Joins
# ----------------------------------------------------------------------------

# Ports of the synthesized unit and what they join in the top. Register
# inputs take the register's inverted output, and each channel output
# takes over the loads of the register named beside it.
set port_joins [dict create rel_valid mm_rel_valid req_valid mm_req_valid mm_ready mm_ready]
set register_joins [dict create \
  req_ready_n   u_mm_reader.mm_req_ready \
  mm_valid_n    u_mm_reader.mm_valid \
  mm_last_n     u_mm_reader.mm_last \
  rel_valid_q_n u_sem_table.rel_valid_q \
  acc_fresh_q_n u_mm_reader.req_fresh_q]
set output_joins [dict create chan_valid_n u_sem_table.rel_valid_q]
for {set bit 0} {$bit < 5} {incr bit} {
  dict set port_joins "rel_slot\[$bit\]" "mm_rel_slot\[$bit\]"
  dict set port_joins "req_slot\[$bit\]" "mm_req_slot\[$bit\]"
  dict set register_joins "rel_slot_q_n\[$bit\]" "u_sem_table.rel_slot_q\[$bit\]"
  dict set register_joins "acc_slot_q_n\[$bit\]" "u_mm_reader.req_slot\[$bit\]"
  dict set output_joins "chan_slot_n\[$bit\]" "u_sem_table.rel_slot_q\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  dict set register_joins "slot_ready_n\[$bit\]" "u_sem_table.rcv_ready_q\[$bit\]"
  dict set register_joins "acc_ready_q_n\[$bit\]" "u_mm_reader.slot_ready_q\[$bit\]"
}

# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------

# A flat netlist of cells connected by name. Assignments and constants
# would need nets of their own and are refused.
proc read_netlist {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text
  set cells {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} {
      continue
    }
    regexp {^\S+} $statement word
    if {$word in {module input output wire endmodule}} {
      continue
    }
    if {$word eq "assign" || [string match "*'b*" $statement]} {
      error "eco_netlist: $path has an assignment or a constant: $statement"
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
      error "eco_netlist: cannot read '$statement'"
    }
    set pins {}
    foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
      lappend pins $pin [string trimleft $net \\]
    }
    lappend cells [list $master [string trimleft $name \\] $pins]
  }
  return $cells
}

# Flat names of the unit, with the database's escapes on brackets
proc unit_name {unit name} {
  if {![string match "$unit.*" $name]} {
    set name "$unit.$name"
  }
  string map {[ \\[ ] \\]} $name
}

set cells [read_netlist $::env(ECO_NETLIST)]
puts "eco_netlist: [llength $cells] cells in $::env(ECO_NETLIST)"

# ----------------------------------------------------------------------------
# Top nets
# ----------------------------------------------------------------------------

set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    regsub {\$.*$} [eco_plain_name [$inst getName]] {} base
    dict set registers $base $inst
  }
}

proc register_inst {registers base} {
  if {![dict exists $registers $base]} {
    error "eco_netlist: no register $base in the top"
  }
  dict get $registers $base
}

proc loads_of {net} {
  lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A port is joined after its port buffer and the buffers that repair put
# on its wire, ahead of any hold buffers, which would only delay the new
# paths. Buffers keep the port's polarity.
proc port_tap {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco_netlist: no port $port"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [loads_of $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} {
      break
    }
    set net [output_net $inst]
  }
  return $net
}

# The port behind a net through buffers and inverters, and the number of
# inversions on the way
proc trace_back {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      break
    }
    set inputs [lmap iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue; set iterm
    }]
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

# rst_n is pipe_q[1] | test_mode. Synthesis built it as AND2(QN, ~test_mode),
# the active-high reset, whose buffer tree then carries rst_n behind each
# odd number of inverters. The gate is found and checked before its tree is
# used.
set sync [register_inst $registers {u_core_rst_sync.pipe_q[1]}]
set reset_root NULL
foreach iterm [loads_of [[$sync findITerm QN] getNet]] {
  set gate [$iterm getInst]
  if {![string match AND2* [[$gate getMaster] getName]]} {
    continue
  }
  foreach other [$gate getITerms] {
    if {$other eq $iterm || ![$other isInputSignal] || [$other getNet] eq "NULL"} {
      continue
    }
    lassign [trace_back [$other getNet]] port inversions
    if {$port eq "test_mode" && $inversions % 2 == 1} {
      set reset_root [output_net $gate]
    }
  }
}
if {$reset_root eq "NULL"} {
  error "eco_netlist: no gate of pipe_q\[1\] and test_mode found for the core reset"
}

set reset_nets {}
set queue [list [list $reset_root 0]]
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net inversions
  if {$inversions % 2 == 1} {
    lappend reset_nets $net
  }
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend queue [list [output_net $inst] $inversions]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend queue [list [output_net $inst] [expr {$inversions + 1}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set nets [dict create]
foreach {port top} $port_joins {
  dict set nets $port [port_tap $block $top]
}
foreach {port base} $register_joins {
  dict set nets $port [[[register_inst $registers $base] findITerm QN] getNet]
}

set new_insts {}
set flops {}
set clock_pins {}
set reset_pins {}
set created_nets 0
foreach cell $cells {
  lassign $cell master_name name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_netlist: no master $master_name"
  }
  set inst_name [unit_name $unit $name]
  if {[$block findInst $inst_name] ne "NULL"} {
    error "eco_netlist: $inst_name is in the top already"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  lappend new_insts $inst
  if {[string match DFF* $master_name]} {
    lappend flops $inst
  }
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    if {$signal eq "clk"} {
      lappend clock_pins $iterm
      continue
    }
    if {$signal eq "rst_n"} {
      lappend reset_pins $iterm
      continue
    }
    if {![dict exists $nets $signal]} {
      set net [odb::dbNet_create $block [unit_name $unit $signal]]
      incr created_nets
      dict set nets $signal $net
    }
    $iterm connect [dict get $nets $signal]
  }
}
puts "eco_netlist: [llength $new_insts] cells, [llength $flops] of them flops, $created_nets nets created"

# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------

# The loads of rel_valid_q and rel_slot_q go over to the channel. Scan
# inputs and the unit's own inputs stay on the register outputs.
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set moved 0
dict for {port base} $output_joins {
  if {![dict exists $nets $port]} {
    error "eco_netlist: the netlist does not drive $port"
  }
  set old [[[register_inst $registers $base] findITerm QN] getNet]
  foreach iterm [loads_of $old] {
    set inst [$iterm getInst]
    if {[dict exists $new_names [$inst getName]]} {
      continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    $iterm disconnect
    $iterm connect [dict get $nets $port]
    incr moved
  }
}
puts "eco_netlist: $moved loads moved to the channel"

# ----------------------------------------------------------------------------
# Placement targets
# ----------------------------------------------------------------------------

# The unit is drawn together round the release registers of the semaphore
# table. Each cell starts at the mean of the cells it shares nets with,
# the top's cells held where they stand, inside a square that holds twice
# the unit's area in free sites. The global placer then spreads the new
# cells alone to a density of 0.6, every start cell LOCKED: gathered
# tighter, they left 6,700 violations to the detailed route.
set release [list [eco_center [register_inst $registers u_sem_table.rel_valid_q]]]
for {set bit 0} {$bit < 5} {incr bit} {
  lappend release [eco_center [register_inst $registers "u_sem_table.rel_slot_q\[$bit\]"]]
}
set xs [lmap point $release { lindex $point 0 }]
set ys [lmap point $release { lindex $point 1 }]
set center [list [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]]

set unit_area 0
foreach inst $new_insts {
  set master [$inst getMaster]
  set width [$master getWidth]
  if {[regexp {^DFFHQN(x[123])(_ASAP7_75t_\w+)$} [$master getName] -> size flavour]} {
    set width [[$db findMaster SDFH$size$flavour] getWidth]
  }
  set unit_area [expr {$unit_area + double($width) * [$master getHeight]}]
}

lassign $center x y
set boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![dict exists $new_names [$inst getName]] && [eco_distance [eco_center $inst] $center] < 100 * $dbu} {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set half [expr {2 * $dbu}]
while {1} {
  set low_x [expr {$x - $half}]
  set low_y [expr {$y - $half}]
  set high_x [expr {$x + $half}]
  set high_y [expr {$y + $half}]
  set taken 0.0
  foreach box $boxes {
    lassign $box box_low_x box_low_y box_high_x box_high_y
    set dx [expr {min($box_high_x, $high_x) - max($box_low_x, $low_x)}]
    set dy [expr {min($box_high_y, $high_y) - max($box_low_y, $low_y)}]
    if {$dx > 0 && $dy > 0} {
      set taken [expr {$taken + double($dx) * $dy}]
    }
  }
  set free [expr {4.0 * $half * $half - $taken}]
  if {$free >= 2 * $unit_area} {
    break
  }
  incr half $dbu
}
puts "eco_netlist: [format %.1f [expr {$unit_area / $dbu / $dbu}]] um2 of cells within [eco_um $half] um of ([eco_um [lindex $center 0]], [eco_um [lindex $center 1]])"

# Fixed points of the joined nets: the top's pin nearest the centre
set anchors [dict create]
dict for {port net} $nets {
  set best {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $new_names [$inst getName]]} {
      continue
    }
    set point [eco_center $inst]
    if {$best eq "" || [eco_distance $point $center] < [eco_distance $best $center]} {
      set best $point
    }
  }
  if {$best ne ""} {
    dict set anchors [$net getName] $best
  }
}

set position [dict create]
foreach inst $new_insts {
  dict set position [$inst getName] $center
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[dict exists $anchors [$net getName]]} {
        lassign [dict get $anchors [$net getName]] px py
        set sum_x [expr {$sum_x + $px}]
        set sum_y [expr {$sum_y + $py}]
        incr count
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne [$inst getName] && [dict exists $position $other_name]} {
          lassign [dict get $position $other_name] px py
          set sum_x [expr {$sum_x + $px}]
          set sum_y [expr {$sum_y + $py}]
          incr count
        }
      }
    }
    if {$count > 0} {
      set px [expr {min(max(round($sum_x / $count), $low_x), $high_x)}]
      set py [expr {min(max(round($sum_y / $count), $low_y), $high_y)}]
      dict set position [$inst getName] [list $px $py]
    }
  }
}

foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] px py
  set master [$inst getMaster]
  $inst setLocation [expr {$px - [$master getWidth] / 2}] [expr {$py - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set statuses [eco_lock $block]
global_placement -incremental -density 0.6
eco_unlock $block $statuses
set moved [eco_moved_cells $block]
if {[llength $moved] > 0} {
  error "eco_netlist: [llength $moved] start cells moved, first [lindex $moved 0]"
}

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# The reset net of the tree with a pin nearest the mean of the unit's
# reset pins
set sum_x 0
set sum_y 0
foreach iterm $reset_pins {
  lassign [eco_center [$iterm getInst]] px py
  incr sum_x $px
  incr sum_y $py
}
set reset_point [list [expr {$sum_x / [llength $reset_pins]}] [expr {$sum_y / [llength $reset_pins]}]]
set best {}
foreach net $reset_nets {
  foreach iterm [$net getITerms] {
    set distance [eco_distance [eco_center [$iterm getInst]] $reset_point]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
}
set reset_net [lindex $best 1]
foreach iterm $reset_pins {
  $iterm connect $reset_net
}
dict set nets rst_n $reset_net
puts "eco_netlist: reset from [$reset_net getName], [eco_um [lindex $best 0]] um from the mean of [llength $reset_pins] pins"

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The first cell above a clock net that is no buffer or inverter: the root
# multiplexer for a plain leaf, a clock gate for a gated one
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set inputs [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue; set iterm
    }]
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# Leaves of the release registers' own root that clock registers, nearest
# first, are taken until they can hold a fifth more than the new flops.
# Each takes at most a fifth of its sinks again, and at least two. Their
# latency still rises by about 8 ps at SS, mostly by the wire out to the
# new flops: a tenth, over 36 leaves, moved it as much and cost setup.
set root [clock_root [[[register_inst $registers u_sem_table.rel_valid_q] findITerm CLK] getNet]]
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [loads_of $net] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [eco_center [$iterm getInst]] px py
      set sum_x [expr {$sum_x + $px}]
      set sum_y [expr {$sum_y + $py}]
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }
  set point [list [expr {round($sum_x / $sinks)}] [expr {round($sum_y / $sinks)}]]
  lappend candidates [list [eco_distance $point $center] $net $point $sinks]
}
set leaves {}
set room 0
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate distance net point sinks
  if {$room >= 1.2 * [llength $flops]} {
    break
  }
  if {[clock_root $net] ne $root} {
    continue
  }
  set capacity [expr {max(2, $sinks / 5)}]
  lappend leaves [list $net $point $sinks $capacity]
  incr room $capacity
}

set added [dict create]
set flop_order [lsort -command {apply {{a b} {
  expr {[lindex [eco_center $a] 1] - [lindex [eco_center $b] 1]}
}}} $flops]
foreach flop $flop_order {
  set point [eco_center $flop]
  set best {}
  foreach leaf $leaves {
    lassign $leaf net leaf_point sinks capacity
    set name [$net getName]
    if {[dict exists $added $name] && [dict get $added $name] >= $capacity} {
      continue
    }
    set distance [eco_distance $point $leaf_point]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "eco_netlist: the clock leaves within reach are full"
  }
  set net [lindex $best 1]
  [$flop findITerm CLK] connect $net
  dict incr added [$net getName]
}

set leaf_file [open $::env(OBJECTS_DIR)/eco_clock_leaves.txt w]
foreach leaf $leaves {
  lassign $leaf net point sinks
  if {[dict exists $added [$net getName]]} {
    puts $leaf_file [list [$net getName] $sinks [dict get $added [$net getName]]]
  }
}
close $leaf_file
puts "eco_netlist: [llength $flops] flops on [dict size $added] clock leaves of $root"

# ----------------------------------------------------------------------------
# Dead cells
# ----------------------------------------------------------------------------

# A gate of the top that drives nothing any more goes, and so do the gates
# that only served it
set removed {}
set candidates {}
dict for {port base} $output_joins {
  lappend candidates [[register_inst $registers $base] getName]
}
while {[llength $candidates] > 0} {
  set candidates [lassign $candidates name]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_names $name]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0)} {
      set used 1
    }
  }
  if {$used} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm disconnect
    if {[$iterm isInputSignal]} {
      set driver [driver_of $net]
      if {$driver ne "NULL"} {
        lappend candidates [[$driver getInst] getName]
      }
    } elseif {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}
set removed_file [open $::env(OBJECTS_DIR)/eco_removed_cells.txt w]
foreach name $removed {
  puts $removed_file [eco_plain_name $name]
}
close $removed_file
puts "eco_netlist: [llength $removed] cells of the top left without loads and removed"

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set joins [open $::env(OBJECTS_DIR)/eco_joins.txt w]
foreach port [lsort [dict keys $nets]] {
  set net [dict get $nets $port]
  if {![string match "$unit.*" [$net getName]] || [dict exists $output_joins $port]} {
    puts $joins [list $port [$net getName]]
  }
}
close $joins

global_connect
write_db $::env(RESULTS_DIR)/eco_2_netlist.odb
