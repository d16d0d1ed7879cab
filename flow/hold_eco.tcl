# ============================================================================
# hold_eco.tcl : one small buffer on hold ends that repair left short
# ============================================================================

# At the core-side inputs the window between setup at SS and hold at FF is
# about as wide as one hold buffer, so repair can leave an end a few ps
# short on either side. An end under the hold target in either mode that
# has setup room for one small buffer gets it, and only its nets are
# routed again.
set buffer     $::env(HOLD_ECO_BUFFER)
set setup_room $::env(HOLD_ECO_SETUP_ROOM)
set target     $::env(HOLD_ECO_TARGET)

extract_parasitics -for_timing -exact -ext_model_file $::env(RCX_RULES)

set ends {}
foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  if {[get_property $pin slack_max] > $setup_room} {
    lappend ends [get_full_name $pin]
  }
}
set ends [lsort -unique $ends]
puts "hold_eco: [llength $ends] hold ends with setup room"

if {[llength $ends] > 0} {
  global_route -start_incremental
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach end $ends {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $end]]]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $buffer -load_pins [get_pins $end] -buffer_name hold_eco \
      -net_name hold_eco_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 0
}
