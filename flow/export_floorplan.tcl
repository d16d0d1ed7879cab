# ============================================================================
# export_floorplan.tcl : floorplan as DEF for its check
# ============================================================================

read_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def [file dirname $::env(RESULTS_DIR)]/floorplan.def
