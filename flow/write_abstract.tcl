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
write_timing_model $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
