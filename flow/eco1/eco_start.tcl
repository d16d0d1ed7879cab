# ============================================================================
# eco_start.tcl : routed top of release 1.1 without its fillers
# ============================================================================

source [file join [file dirname [info script]] eco_util.tcl]

read_db $::env(ECO_START_DIR)/results/6_final.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

# The fillers are listed before they go, so that the refill can be held
# against them
set fillers [open $::env(OBJECTS_DIR)/eco_start_fillers.txt w]
set count 0
foreach inst [$block getInsts] {
  if {[eco_is_filler [$inst getMaster]]} {
    puts $fillers [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    incr count
  }
}
close $fillers

remove_fillers
puts "eco_start: $count fillers removed"

# ----------------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------------

set cells [open $::env(OBJECTS_DIR)/eco_start_cells.txt w]
foreach inst [$block getInsts] {
  puts $cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
close $cells

write_db $::env(RESULTS_DIR)/eco_1_start.odb
