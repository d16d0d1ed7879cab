# ============================================================================
# eco_figures.tcl : slack of the joined paths at one corner
# ============================================================================

source [file join [file dirname [info script]] eco_util.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Release 1.1 or the ECO, each from its own final database and extraction
set side   $::env(ECO_SIDE)
set corner $::env(CORNERS)
set folder [expr {$side eq "start" ? $::env(ECO_START_DIR) : [file dirname $::env(RESULTS_DIR)]}]
read_db $folder/results/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# Parasitics before the constraints, whose port budgets are chosen on them,
# and again for the shift scenes
proc load_parasitics {folder} {
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $folder/results/6_final.spef
  }
}
load_parasitics $folder
source [file join [file dirname [info script]] .. modes.tcl]
load_parasitics $folder

set out [open $::env(REPORTS_DIR)/eco_figures_${side}_$corner.txt w]

# Start cells that moved, changed or went, in the final database
if {$side eq "eco"} {
  set block [ord::get_db_block]
  set removed 0
  dict for {name record} [eco_start_cells] {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  puts $out [list start_cells [llength [eco_moved_cells $block]] $removed]
}

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------

set release_pins  [get_ports {mm_rel_valid mm_rel_slot*}]
set matmul_pins   [get_ports {mm_req_valid mm_req_slot* mm_ready}]
set release_regs  [get_pins -quiet {u_sem_table.rel_valid_q*/CLK u_sem_table.rel_slot_q*/CLK}]
set release_ends  [get_pins -quiet {u_sem_table.rel_valid_q*/D u_sem_table.rel_slot_q*/D}]
set state_ends    [get_pins -quiet {u_sem_table.quota_q*/D u_sem_table.rcv_free_q*/D u_sem_table.rcv_ready_q*/D}]
set unit_regs     [get_pins -quiet u_rel_hold.*/CLK]
set unit_ends     [get_pins -quiet u_rel_hold.*/D]

# label, then the options of find_timing_paths
set classes [list \
  "release pins to release registers" [list -from $release_pins -to $release_ends] \
  "release pins to unit"              [list -from $release_pins -to $unit_ends] \
  "matmul pins to unit"               [list -from $matmul_pins -to $unit_ends] \
  "matmul pins, all ends"             [list -from $matmul_pins] \
  "release registers to table state"  [list -from $release_regs -to $state_ends] \
  "unit to table state"               [list -from $unit_regs -to $state_ends] \
  "all ends in unit"                  [list -to $unit_ends] \
  "whole design"                      {}]

proc worst {options delay scene} {
  if {[llength $options] > 0 && [llength [lindex $options 1]] == 0} {
    return -
  }
  if {[llength $options] > 2 && [llength [lindex $options 3]] == 0} {
    return -
  }
  set slacks [lmap path [find_timing_paths {*}$options -path_delay $delay -group_path_count 1 -scenes $scene] {
    get_property $path slack
  }]
  expr {[llength $slacks] > 0 ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}
}

foreach scene [lmap scene [sta::scenes] { $scene name }] {
  set mode [expr {[string match shift_* $scene] ? "shift" : "func"}]
  foreach {label options} $classes {
    puts $out [list slack $mode $corner $label [worst $options max $scene] [worst $options min $scene]]
  }
}

# ----------------------------------------------------------------------------
# Electrical limits
# ----------------------------------------------------------------------------

set_mode func
puts $out [list limits func $corner [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::max_fanout_violation_count]]

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# The leaves that took new flops, timed at their start sinks alone
set start_cells [dict create]
foreach name [dict keys [eco_start_cells]] {
  dict set start_cells [eco_plain_name $name] 1
}

set root [get_property [lindex [get_property [get_clocks core_clk] sources] 0] arrival_max_rise]
set file [open $::env(OBJECTS_DIR)/eco_clock_leaves.txt]
while {[gets $file line] >= 0} {
  set leaf [lindex $line 0]
  set arrivals {}
  set slews {}
  foreach pin [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
    if {[dict exists $start_cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
      lappend slews [get_property $pin slew_max]
    }
  }
  puts $out [list leaf $corner $leaf [llength $arrivals] \
    [format %.1f [expr {[tcl::mathfunc::max {*}$arrivals] - $root}]] \
    [format %.1f [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]] \
    [format %.1f [tcl::mathfunc::max {*}$slews]]]
}
close $file

close $out
