# ============================================================================
# export_place.tcl : placed layout as DEF and netlist
# ============================================================================

read_db $::env(RESULTS_DIR)/3_place.odb

set level_dir [file dirname $::env(RESULTS_DIR)]
write_def $level_dir/placed.def

# Taps have no function, and the equivalence check reads no physical cells.
set taps [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  [$inst getMaster] getName
}]]
write_verilog -remove_cells $taps $level_dir/placed.v
