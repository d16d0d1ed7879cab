# ============================================================================
# write_abstract.tcl : LEF and one corner's timing view of a routed level
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

# The typical view reads the same extraction: the kit has one set of rules
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# The view is written without set_driving_cell: the driver's delay would
# otherwise enter every arc from the clock port.
set sdc_in  [open $::env(FLOW_SDC_FILE)]
set sdc_out [open $::env(OBJECTS_DIR)/abstract.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![string match "set_driving_cell*" $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $::env(OBJECTS_DIR)/abstract.sdc

# The top adds its own clock source latency.
set_clock_latency -source 0 [all_clocks]

set corner $::env(ABSTRACT_CORNER)
set view $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model $view

# Lane and transmit clocks reach no register of the top, whose budgets for
# them therefore count from the pin. Their arcs are moved to count from the
# mean register arrival, as this level's own budgets do. core_clk keeps its
# tree in the view, since the top's tree is balanced against it.
set moves {}
foreach clock [expr {[info exists ::env(VIEW_MEAN_CLOCKS)] ? $::env(VIEW_MEAN_CLOCKS) : {}}] {
  set mean [mean_clock_arrival $clock]
  if {$mean <= 0} {
    error "$clock has no clock tree to count from"
  }
  lappend moves $clock=$mean
}
if {[llength $moves]} {
  puts [exec python3 [file join [file dirname [file normalize [info script]]] mean_reference.py] $view {*}$moves]
}
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
