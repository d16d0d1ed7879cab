# ============================================================================
# utilization.tcl : cell utilization of the routed partition
# ============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]

run_check "Partition utilization" {
  set target  62.0
  set highest [limit UTILIZATION_MAX_PCT 63.0]
  set lowest  [limit UTILIZATION_MIN_PCT 61.0 min]
  set def     [setting CHECK_DEF]
  if {$def eq ""} {
    error "no layout given (CHECK_DEF)"
  }
  require_file $def

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_def $def

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0} {
    error "$def has no core area"
  }

  # Fill and decap take up room that cells may still use, so they are left out
  set cells 0
  set cell_area 0.0
  set taps 0
  set fill_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name   [$master getName]
    if {[string match {FILLER*} $name] || [string match {DECAP*} $name]} {
      set fill_area [expr {$fill_area + $area}]
      continue
    }
    if {[string match {TAPCELL*} $name]} {
      incr taps
    } else {
      incr cells
    }
    set cell_area [expr {$cell_area + $area}]
  }
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  set percent [expr {100.0 * $cell_area / $core_area}]

  puts "database    $def ([expr {$routed > 0 ? "routed, $routed nets with wires" : "not routed"}])"
  puts ""
  puts [format "%-24s %10s" "core area (um2)"  [format %.1f $core_area]]
  puts [format "%-24s %10d" "cells"             $cells]
  puts [format "%-24s %10d" "taps"              $taps]
  puts [format "%-24s %10s" "cell area (um2)"   [format %.1f $cell_area]]
  puts [format "%-24s %10s" "fill and decap (um2)" [format %.1f $fill_area]]
  puts [format "%-24s %10s" "utilization (%)"   [format %.2f $percent]]
  puts ""
  puts "The floorplan is sized for $target% of the core in cells and taps once"
  puts "routed. The check fails above $highest% or below $lowest%."
  puts ""
  if {$routed == 0} {
    puts "note: the layout is not routed, so the figure precedes clock tree and repair"
  }

  verdict [expr {$percent <= $highest}] "utilization high" "[format %.2f $percent]%, limit $highest%"
  verdict [expr {$percent >= $lowest}]  "utilization low"  "[format %.2f $percent]%, limit $lowest%"
}
