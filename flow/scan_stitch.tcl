# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Chain k takes the flops of the k-th clock in SCAN_CHAINS. A clock named
# several times has its flops dealt out evenly over those chains.
set chain_clocks $::env(SCAN_CHAINS)

# A chain that ends on a synchronizer's first stage fails the crossing
# check, so these flops are kept away from the tails.
set first_stages {*.meta_q*}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Input ports that reach a net through the cells ahead of it. Where a cell
# has a clock pin, only that pin is followed.
unset -nocomplain ::source_memo
proc clock_sources {net depth} {
  global source_memo
  if {[info exists source_memo($net)]} {
    return $source_memo($net)
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [$bterm getName]
    }
  }
  if {$depth < 16} {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inputs [lmap iterm [[$driver getInst] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set iterm
      }]
      set clock_pins [lmap iterm $inputs {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set iterm
      }]
      if {[llength $clock_pins] > 0} {
        set inputs $clock_pins
      }
      foreach iterm $inputs {
        lappend found {*}[clock_sources [$iterm getNet] [expr {$depth + 1}]]
      }
    }
  }
  set source_memo($net) [lsort -unique $found]
  return $source_memo($net)
}

# A cell left driving nothing is removed, and so are the drivers that only
# served it (the RTL's tie on scan_out).
proc remove_unloaded {block inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    } elseif {$net ne "NULL" && [$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $inputs] {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] == 0 && [llength [$net getBTerms]] == 0} {
      foreach iterm [$net getITerms] {
        remove_unloaded $block [$iterm getInst]
      }
    }
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ----------------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------------

set domains [dict create]
foreach clock [lsort -unique $chain_clocks] {
  dict set domains $clock {}
}
# Handles that an earlier step left stale are counted, since a flop among
# them would otherwise be missed without a word.
set unknown {}
set stale   0
foreach inst [$block getInsts] {
  if {[catch {[$inst getMaster] getName} master]} {
    incr stale
    continue
  }
  if {![string match SDFH* $master]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set sources [expr {$clock_net eq "NULL" ? {} : [clock_sources $clock_net 0]}]
  set clocks [lmap port $sources { if {![dict exists $domains $port]} continue; set port }]
  if {[llength $clocks] != 1} {
    lappend unknown "[$inst getName] ($sources)"
    continue
  }
  dict lappend domains [lindex $clocks 0] [list $inst {*}[center $inst]]
}
if {$stale > 0} {
  error "scan_stitch: $stale instances of the block cannot be read"
}
if {[llength $unknown] > 0} {
  error "scan_stitch: [llength $unknown] scan flops on none of $chain_clocks, first [lindex $unknown 0]"
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Flops are taken band by band, each band of rows swept in the opposite
# direction to the last. A band is about sqrt(3 A / N) high, rounded to rows,
# where A is the area the domain's flops spread over and N their count.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc serpentine {flops row_height from_top from_right} {
  set ys [lmap flop $flops { lindex $flop 2 }]
  set xs [lmap flop $flops { lindex $flop 1 }]
  set low    [tcl::mathfunc::min {*}$ys]
  set width  [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], $row_height)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $low, $row_height)}]
  set band   [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
  set band   [expr {max(1, round($band / $row_height)) * $row_height}]

  set keyed [lmap flop $flops {
    list [expr {int(([lindex $flop 2] - $low) / $band)}] [lindex $flop 1] [lindex $flop 0]
  }]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 [expr {$from_top ? "-decreasing" : "-increasing"}] $keyed]

  set order {}
  set current  {}
  set previous ""
  set reverse  $from_right
  foreach entry [concat $keyed [list {end 0 {}}]] {
    lassign $entry index x inst
    if {$index ne $previous && $previous ne ""} {
      if {$reverse} {
        set current [lreverse $current]
      }
      lappend order {*}$current
      set current {}
      set reverse [expr {!$reverse}]
    }
    set previous $index
    lappend current $inst
  }
  return $order
}

proc bterm_center {block name} {
  set box [[$block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set chains [dict create]
dict for {clock flops} $domains {
  set members [lsearch -all -exact $chain_clocks $clock]
  if {[llength $flops] < [llength $members]} {
    error "scan_stitch: $clock has [llength $flops] scan flops for [llength $members] chains"
  }

  # Of the four sweeps, the one whose ends lie nearest the ports is taken
  set entry [bterm_center $block "scan_in\[[lindex $members 0]\]"]
  set exit  [bterm_center $block "scan_out\[[lindex $members end]\]"]
  set best {}
  foreach from_top {0 1} {
    foreach from_right {0 1} {
      set order [serpentine $flops $row_height $from_top $from_right]
      set cost [expr {[distance $entry [center [lindex $order 0]]] + [distance [center [lindex $order end]] $exit]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $order]
      }
    }
  }
  set order [lindex $best 1]

  set count [llength $members]
  set start 0
  foreach chain $members position [lsearch -all $members *] {
    set size [expr {[llength $order] / $count + ($position < [llength $order] % $count ? 1 : 0)}]
    dict set chains $chain [lrange $order $start [expr {$start + $size - 1}]]
    incr start $size
  }
}

# Synchronizer first stages away from the tails
dict for {chain order} $chains {
  set tail [lindex $order end]
  if {![string match $first_stages [$tail getName]]} {
    continue
  }
  for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
    if {![string match $first_stages [[lindex $order $i] getName]]} {
      break
    }
  }
  if {$i < 0} {
    error "scan_stitch: chain $chain holds only synchronizer first stages"
  }
  dict set chains $chain [concat [lreplace $order $i $i] [list [lindex $order $i]]]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Every scan input is joined before any cell is destroyed: after that, some
# handles of the block report destroyed objects.
set links [dict create]
set tails [dict create]
foreach chain [lsort -integer [dict keys $chains]] {
  set previous [port_net $block "scan_in\[$chain\]"]
  set wire 0
  set point [bterm_center $block "scan_in\[$chain\]"]
  set names {}
  foreach inst [dict get $chains $chain] {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    set wire [expr {$wire + [distance $point [center $inst]]}]
    set point [center $inst]
    lappend names [string map {\\ {}} [$inst getName]]
  }
  set wire [expr {$wire + [distance $point [bterm_center $block "scan_out\[$chain\]"]]}]
  set tail [lindex [dict get $chains $chain] end]
  regexp {(_ASAP7_75t_\w+)$} [[$tail getMaster] getName] -> flavour
  dict set links $chain [list $names $wire]
  dict set tails $chain [list $previous $flavour [$tail getLocation]]
}

# The RTL drives scan_out from a tie. That driver goes, and a buffer from
# the tail takes its place.
foreach chain [lsort -integer [dict keys $tails]] {
  lassign [dict get $tails $chain] tail_net flavour location
  set out_net [port_net $block "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $block $driver
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2$flavour] "scan_out_buffer_$chain"]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tail_net
  [$buffer findITerm Y] connect $out_net
}

# The output buffers take their supplies from the grid's connection rules
global_connect

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

set summary [open $::env(REPORTS_DIR)/scan_chains.txt w]
set listing [open $::env(REPORTS_DIR)/scan_order.txt w]
puts $summary [format "%-6s %-10s %7s  %-44s %s" chain domain length head tail]
puts $listing [format "%-6s %8s  %s" chain position flop]
set total_wire 0
foreach chain [lsort -integer [dict keys $links]] {
  lassign [dict get $links $chain] names wire
  set position 0
  foreach name $names {
    puts $listing [format "%-6d %8d  %s" $chain $position $name]
    incr position
  }
  set total_wire [expr {$total_wire + $wire}]
  puts $summary [format "%-6d %-10s %7d  %-44s %s" $chain [lindex $chain_clocks $chain] [llength $names] \
    [lindex $names 0] [lindex $names end]]
  puts "scan_stitch: chain $chain, [lindex $chain_clocks $chain], [llength $names] flops, [format %.0f [expr {double($wire) / $dbu}]] um of links"
}
close $summary
close $listing

puts "scan_stitch: [dict size $chains] chains, [format %.0f [expr {double($total_wire) / $dbu}]] um of links"
