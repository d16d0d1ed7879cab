# ============================================================================
# eco_scan.tcl : new flops swapped for scan flops and stitched
# ============================================================================

source [file join [file dirname [info script]] eco_util.tcl]

read_db $::env(RESULTS_DIR)/eco_2_netlist.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Start chains
# ----------------------------------------------------------------------------

set domains [dict create]
set file [open $::env(OBJECTS_DIR)/start_scan_chains.txt]
gets $file
while {[gets $file line] >= 0} {
  if {[llength $line] >= 2} {
    dict set domains [lindex $line 0] [lindex $line 1]
  }
}
close $file

set orders [dict create]
set file [open $::env(OBJECTS_DIR)/start_scan_order.txt]
gets $file
while {[gets $file line] >= 0} {
  if {[llength $line] == 3} {
    dict lappend orders [lindex $line 0] [lindex $line 2]
  }
}
close $file

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [eco_plain_name [$inst getName]] [$inst getName]
  }
}

# ----------------------------------------------------------------------------
# Link to break
# ----------------------------------------------------------------------------

# The new flops go between the two neighbours of a core_clk chain whose sum
# of distances to the unit's centre is least
set flop_names {}
foreach inst [eco_new_insts $block] {
  if {[regexp {^DFFHQN} [[$inst getMaster] getName]]} {
    lappend flop_names [$inst getName]
  }
}
set sum_x 0
set sum_y 0
foreach name $flop_names {
  lassign [eco_center [$block findInst $name]] x y
  incr sum_x $x
  incr sum_y $y
}
set center [list [expr {$sum_x / [llength $flop_names]}] [expr {$sum_y / [llength $flop_names]}]]

set best {}
dict for {chain order} $orders {
  if {[dict get $domains $chain] ne "core_clk"} {
    continue
  }
  set previous ""
  set position 0
  foreach name $order {
    set point [eco_center [$block findInst [dict get $scan_flops $name]]]
    if {$previous ne ""} {
      set cost [expr {[eco_distance $previous_point $center] + [eco_distance $point $center]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $chain $position $previous $name]
      }
    }
    set previous $name
    set previous_point $point
    incr position
  }
}
lassign $best cost chain position head_name tail_name
set head [$block findInst [dict get $scan_flops $head_name]]
set tail [$block findInst [dict get $scan_flops $tail_name]]

# The link may run through buffers and inverter pairs that repair put there
set link_net [[$tail findITerm SI] getNet]
set net $link_net
set inversions 0
while {$net ne [[$head findITerm QN] getNet]} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
    error "eco_scan: $tail_name does not follow $head_name through buffers"
  }
  if {[string match *INV* [[[$driver getInst] getMaster] getName]]} {
    incr inversions
  }
  set net [[[$driver getInst] findITerm A] getNet]
}
if {$inversions % 2 != 0} {
  error "eco_scan: the link from $head_name to $tail_name inverts"
}
set scan_enable [[$tail findITerm SE] getNet]
puts "eco_scan: chain $chain broken between $head_name and $tail_name, [eco_um $cost] um from the unit"

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# As in the floorplan's swap: DFFHQNx1 to x3 have SDFH twins of the same
# pins, and swapMaster refuses the added ones, so each flop is destroyed
# and created again under its own name and in its own place.
set created_nets 0
foreach name $flop_names {
  set inst [$block findInst $name]
  regexp {^DFFHQN(x[123])(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size flavour
  set twin [$db findMaster SDFH$size$flavour]
  if {$twin eq "NULL"} {
    error "eco_scan: no scan twin for [[$inst getMaster] getName]"
  }
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status   [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "u_rel_hold.scan_q_$created_nets"]
    incr created_nets
  }
  foreach pin {D CLK QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SE] connect $scan_enable
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Leaf by leaf, nearest leaf next and nearest flop next within a leaf, from
# the head of the broken link, as the top's chains were ordered after the
# tree: links between leaves ask for hold buffers in shift.
proc nearest_first {items point} {
  set order {}
  while {[llength $items] > 0} {
    set best_index 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [eco_distance $point [lindex $item 1]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_index $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best_index]
    set items [lreplace $items $best_index $best_index]
    lappend order $item
    set point [lindex $item 1]
  }
  return $order
}

set leaves [dict create]
foreach name $flop_names {
  set inst [$block findInst $name]
  dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $name [eco_center $inst]]
}
set groups {}
dict for {leaf members} $leaves {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1 0]
    incr sum_y [lindex $member 1 1]
  }
  lappend groups [list $members [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]]
}
set point [eco_center $head]
set order {}
foreach group [nearest_first $groups $point] {
  foreach member [nearest_first [lindex $group 0] $point] {
    lappend order [lindex $member 0]
    set point [lindex $member 1]
  }
}

set previous $link_net
set wire 0
set point [eco_center $head]
foreach name $order {
  set inst [$block findInst $name]
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
  set wire [expr {$wire + [eco_distance $point [eco_center $inst]]}]
  set point [eco_center $inst]
}
set tail_si [$tail findITerm SI]
$tail_si disconnect
$tail_si connect $previous
set wire [expr {$wire + [eco_distance $point [eco_center $tail]]}]
puts "eco_scan: [llength $order] flops on [dict size $leaves] leaves stitched into chain $chain, [eco_um $wire] um of links"

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

set plain_order [lmap name $order { eco_plain_name $name }]
dict set orders $chain [linsert [dict get $orders $chain] $position {*}$plain_order]

set summary [open $::env(REPORTS_DIR)/scan_chains.txt w]
set listing [open $::env(REPORTS_DIR)/scan_order.txt w]
puts $summary [format "%-6s %-10s %7s  %-44s %s" chain domain length head tail]
puts $listing [format "%-6s %8s  %s" chain position flop]
foreach chain_index [lsort -integer [dict keys $orders]] {
  set names [dict get $orders $chain_index]
  set index 0
  foreach name $names {
    puts $listing [format "%-6d %8d  %s" $chain_index $index $name]
    incr index
  }
  puts $summary [format "%-6d %-10s %7d  %-44s %s" $chain_index [dict get $domains $chain_index] [llength $names] \
    [lindex $names 0] [lindex $names end]]
}
close $summary
close $listing

write_db $::env(RESULTS_DIR)/eco_3_scan.odb
