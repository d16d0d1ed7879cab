# ============================================================================
# eco_place.tcl : new cells legalized beside the cells they join
# ============================================================================

source [file join [file dirname [info script]] eco_util.tcl]

read_db $::env(RESULTS_DIR)/eco_3_scan.odb
set block [ord::get_db_block]

# Only the new cells may move: every start cell is LOCKED while the
# legalizer runs, and gets its own status back afterwards
set statuses [eco_lock $block]
detailed_placement
eco_unlock $block $statuses

set moved [eco_moved_cells $block]
if {[llength $moved] > 0} {
  error "eco_place: [llength $moved] start cells moved, first [lindex $moved 0]"
}
check_placement -verbose

set file [open $::env(OBJECTS_DIR)/eco_new_cells.txt w]
foreach inst [eco_new_insts $block] {
  puts $file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
close $file

write_db $::env(RESULTS_DIR)/eco_4_place.odb
