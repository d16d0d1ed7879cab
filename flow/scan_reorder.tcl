# ============================================================================
# scan_reorder.tcl : scan chains reordered by clock leaf after the tree
# ============================================================================

# The chains were stitched by location before the tree existed, so most
# hops join flops on different leaves, and their skew then asks for hold
# buffers. Each chain keeps its flops and its ports. Its flops are taken
# leaf by leaf, nearest leaf next, and nearest flop next within a leaf.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chain_count [llength $::env(SCAN_CHAINS)]
set first_stages {*.meta_q*}

proc reorder_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc reorder_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc reorder_port_center {block name} {
  set box [[$block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The scan input on a net, also behind buffers and inverter pairs that
# repair put there
proc reorder_next_flop {net} {
  set queue [list $net]
  set seen 0
  while {[llength $queue] > 0 && $seen < 64} {
    set queue [lassign $queue net]
    incr seen
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend ::reorder_link_buffers $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return ""
}

# Nearest first, from a given point
proc reorder_greedy {items point} {
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [reorder_distance $point [lindex $item 1]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    set point [lindex $item 1]
  }
  return $order
}

set summary [open $::env(REPORTS_DIR)/scan_chains.txt w]
set listing [open $::env(REPORTS_DIR)/scan_order.txt w]
puts $summary [format "%-6s %-10s %7s  %-44s %s" chain domain length head tail]
puts $listing [format "%-6s %8s  %s" chain position flop]
set total_wire 0
set total_leaves 0
for {set chain 0} {$chain < $chain_count} {incr chain} {

  # Present order
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set net $port_net
  set ::reorder_link_buffers {}
  while {[set flop [reorder_next_flop $net]] ne ""} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      error "scan_reorder: chain $chain does not end"
    }
  }
  if {[llength $flops] == 0} {
    error "scan_reorder: chain $chain has no flops"
  }
  set head_net [[[lindex $flops 0] findITerm SI] getNet]
  set tail_net $net

  # The path from the tail to the scan output port is cut below the last
  # net on it that also feeds other loads, so that repair buffers which the
  # tail shares with functional loads keep those loads on the tail's own
  # net. The shared part must not invert.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set net [$out_port getNet]
  set cut ""
  while {$net ne $tail_net} {
    set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
    if {$driver eq ""} {
      error "scan_reorder: chain $chain, scan_out\[$chain\] is not driven from its tail"
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
      error "scan_reorder: chain $chain reaches scan_out\[$chain\] through [$cell getName]"
    }
    set cut [$cell findITerm A]
    set upstream [$cut getNet]
    set loads [llength [lmap iterm [$upstream getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]]
    if {$loads > 1 || [llength [$upstream getBTerms]] > 0} {
      break
    }
    set net $upstream
  }
  if {$cut eq ""} {
    error "scan_reorder: chain $chain, its tail drives scan_out\[$chain\] without a cell"
  }
  set inversions 0
  set net [$cut getNet]
  while {$net ne $tail_net} {
    set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      error "scan_reorder: chain $chain, the path to scan_out\[$chain\] does not start at its tail"
    }
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$inversions % 2} {
    error "scan_reorder: chain $chain, the buffers that its tail shares with the scan output invert"
  }
  set exit_load $cut
  set out_buffer [$exit_load getInst]

  # Leaves
  set leaves [dict create]
  foreach flop $flops {
    set clock_net [[$flop findITerm CLK] getNet]
    dict lappend leaves [$clock_net getName] [list $flop [reorder_center $flop]]
  }
  set groups {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach member $members {
      set x [expr {$x + [lindex $member 1 0]}]
      set y [expr {$y + [lindex $member 1 1]}]
    }
    set count [llength $members]
    lappend groups [list $members [list [expr {$x / $count}] [expr {$y / $count}]]]
  }

  # New order. The leaf nearest the scan output comes last, and within it
  # the flop nearest the output, since the tail's path to the port is timed
  # in func.
  set exit [reorder_port_center $block "scan_out\[$chain\]"]
  set last [lindex [reorder_greedy $groups $exit] 0]
  set groups [lsearch -all -inline -not -exact $groups $last]
  set point [reorder_port_center $block "scan_in\[$chain\]"]
  set order {}
  foreach group [reorder_greedy $groups $point] {
    foreach member [reorder_greedy [lindex $group 0] $point] {
      lappend order [lindex $member 0]
      set point [lindex $member 1]
    }
  }
  foreach member [lreverse [reorder_greedy [lindex $last 0] $exit]] {
    lappend order [lindex $member 0]
  }

  # Synchronizer first stages away from the tail
  if {[string match $first_stages [[lindex $order end] getName]]} {
    for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
      if {![string match $first_stages [[lindex $order $i] getName]]} {
        break
      }
    }
    if {$i < 0} {
      error "scan_reorder: chain $chain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
  }

  # Stitch
  set previous $head_net
  set wire 0
  set point [reorder_port_center $block "scan_in\[$chain\]"]
  set names {}
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    set wire [expr {$wire + [reorder_distance $point [reorder_center $flop]]}]
    set point [reorder_center $flop]
    lappend names [string map {\\ {}} [$flop getName]]
  }
  $exit_load disconnect
  $exit_load connect $previous
  $out_buffer setLocation {*}[[lindex $order end] getLocation]
  $out_buffer setPlacementStatus PLACED
  set wire [expr {$wire + [reorder_distance $point $exit]}]

  # Buffers that only served the old links are left without loads
  set removed 0
  foreach inst [lsort -unique $::reorder_link_buffers] {
    set out [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
    set net [$out getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      continue
    }
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  if {$removed > 0} {
    puts "scan_reorder: chain $chain, $removed link buffers left without loads removed"
  }

  set position 0
  foreach name $names {
    puts $listing [format "%-6d %8d  %s" $chain $position $name]
    incr position
  }
  puts $summary [format "%-6d %-10s %7d  %-44s %s" $chain [lindex $::env(SCAN_CHAINS) $chain] [llength $names] \
    [lindex $names 0] [lindex $names end]]
  set total_wire [expr {$total_wire + $wire}]
  incr total_leaves [dict size $leaves]
  puts "scan_reorder: chain $chain, [llength $names] flops on [dict size $leaves] leaves, [format %.0f [expr {double($wire) / $dbu}]] um of links"
}
close $summary
close $listing
puts "scan_reorder: $chain_count chains, $total_leaves leaf groups, [format %.0f [expr {double($total_wire) / $dbu}]] um of links"
