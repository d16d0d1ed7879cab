# ============================================================================
# write_abstract.tcl : partition LEF and one corner's timing view
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# The view is written without set_driving_cell: the driver's delay would
# otherwise enter every arc from the clock port.
set sdc_in  [open $::env(RESULTS_DIR)/3_place.sdc]
set sdc_out [open $::env(OBJECTS_DIR)/abstract.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![string match "set_driving_cell*" $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $::env(OBJECTS_DIR)/abstract.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The top adds its own clock source latency.
set_clock_latency -source 0 [all_clocks]

set corner $::env(ABSTRACT_CORNER)
write_timing_model $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
