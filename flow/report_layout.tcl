# ============================================================================
# report_layout.tcl : timing, clock tree and area of one stage and corner
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage  $::env(LAYOUT_STAGE)
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

# The flow's own constraints, not the stage's copy, whose driving cells
# name the slow library
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# Placed stages are estimated, the final one is read from its extraction
proc load_parasitics {stage} {
  switch -glob $stage {
    4_* { estimate_parasitics -placement }
    5_* { estimate_parasitics -global_routing }
    6_* {
      foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
      }
    }
  }
}
load_parasitics $stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Insertion is the latest clock arrival at a register clock pin less the
# arrival at the clock's source pin, skew the spread of those arrivals.
# Macro clock pins are listed apart.
set lines {}
lappend lines [format "%-22s %6s %9s %9s %9s %9s" clock sinks "min (ps)" "max (ps)" insertion skew]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  if {$source eq ""} {
    continue
  }
  set root [get_property $source arrival_max_rise]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend registers $arrival
    } else {
      lappend macros $arrival
    }
  }
  foreach {label arrivals} [list $clock $registers "$clock macros" $macros] {
    if {[llength $arrivals] == 0} {
      continue
    }
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    lappend lines [format "%-22s %6d %9.1f %9.1f %9.1f %9.1f" $label [llength $arrivals] \
      [expr {$low - $root}] [expr {$high - $root}] [expr {$high - $root}] [expr {$high - $low}]]
  }
}

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

# Utilization counts cells and taps over the core, without fillers and
# decaps, which other cells could still take the room of.
set cells 0
set cell_area 0
set tap_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  switch -glob [$master getType] {
    CORE_WELLTAP { set tap_area [expr {$tap_area + $area}] }
    CORE_SPACER - CORE_ANTENNACELL { }
    BLOCK* { set macro_area [expr {$macro_area + $area}] }
    default {
      if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
        continue
      }
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set um2 [expr {double($dbu) * $dbu}]

lappend lines ""
lappend lines [format "%-22s %12d" cells $cells]
lappend lines [format "%-22s %12.1f" "cell area (um2)" [expr {$cell_area / $um2}]]
lappend lines [format "%-22s %12.1f" "tap area (um2)" [expr {$tap_area / $um2}]]
if {$macro_area > 0} {
  lappend lines [format "%-22s %12.1f" "macro area (um2)" [expr {$macro_area / $um2}]]
}
lappend lines [format "%-22s %12.1f" "core area (um2)" [expr {$core_area / $um2}]]
lappend lines [format "%-22s %12.1f" "utilization (%)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# Slack by path group
# ----------------------------------------------------------------------------

proc group_slack {group delay scene} {
  set worst [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1 -scenes $scene]
  if {[llength $worst] == 0} {
    return {}
  }
  set failing [find_timing_paths -path_group [list $group] -path_delay $delay -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1 -scenes $scene]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  list [get_property [lindex $worst 0] slack] $total [llength $failing]
}

proc slack_text {value} {
  expr {$value eq "-" ? "-" : [format %.1f $value]}
}

# Shift mode beside func, each at this corner
source [file join [file dirname [info script]] modes.tcl]
load_parasitics $stage

set clock_lines $lines
set lines {}
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  set mode [expr {[string match shift_* $scene] ? "shift" : "func"}]
  lappend lines [format "%-22s %9s %11s %6s %9s %11s %6s" "$mode group" "WNS (ps)" "TNS (ps)" fails \
    "hold (ps)" "hold TNS" fails]
  set worst_setup "-"
  set worst_hold  "-"
  set totals {0.0 0 0.0 0}
  set_mode $mode
  set groups [lsort [sta::path_group_names]]
  set_mode func
  foreach group $groups {
    set setup [group_slack $group max $scene]
    set hold  [group_slack $group min $scene]
    if {$setup eq "" && $hold eq ""} {
      continue
    }
    lassign [expr {$setup eq "" ? {- 0.0 0} : $setup}] wns tns fails
    lassign [expr {$hold eq "" ? {- 0.0 0} : $hold}] hold_wns hold_tns hold_fails
    lappend lines [format "%-22s %9s %11.1f %6d %9s %11.1f %6d" $group [slack_text $wns] $tns $fails \
      [slack_text $hold_wns] $hold_tns $hold_fails]
    if {$wns ne "-" && ($worst_setup eq "-" || $wns < $worst_setup)} {
      set worst_setup $wns
    }
    if {$hold_wns ne "-" && ($worst_hold eq "-" || $hold_wns < $worst_hold)} {
      set worst_hold $hold_wns
    }
    lassign $totals sum_tns sum_fails sum_hold_tns sum_hold_fails
    set totals [list [expr {$sum_tns + $tns}] [expr {$sum_fails + $fails}] \
      [expr {$sum_hold_tns + $hold_tns}] [expr {$sum_hold_fails + $hold_fails}]]
  }
  lassign $totals sum_tns sum_fails sum_hold_tns sum_hold_fails
  lappend lines [format "%-22s %9s %11.1f %6d %9s %11.1f %6d" all [slack_text $worst_setup] $sum_tns \
    $sum_fails [slack_text $worst_hold] $sum_hold_tns $sum_hold_fails]
  lappend lines ""
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set out [open $::env(REPORTS_DIR)/${stage}_$corner.txt w]
puts $out "$stage at the $corner corner"
puts $out ""
puts $out [join $lines \n]
puts $out [join $clock_lines \n]
puts $out ""
close $out

foreach scene [lmap scene [sta::scenes] { $scene name }] {
  report_checks -path_delay max -group_path_count 3 -sort_by_slack -scenes $scene \
    -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/${stage}_${scene}_setup.txt
  report_checks -path_delay min -group_path_count 3 -sort_by_slack -scenes $scene \
    -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/${stage}_${scene}_hold.txt
}
