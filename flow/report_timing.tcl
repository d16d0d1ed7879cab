# ============================================================================
# report_timing.tcl : placed timing per clock at the slow corner
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report_dir $::env(REPORTS_DIR)
set scene      [lindex [lmap scene [sta::scenes] { $scene name }] 0]

# ----------------------------------------------------------------------------
# Slack per capture clock
# ----------------------------------------------------------------------------

# Ends that miss, with their capture clock, from the router's own list
report_failing_paths -format tsv -bits -scene $scene -file $report_dir/place_failing.tsv
set tns {}
set misses {}
set table [open $report_dir/place_failing.tsv]
gets $table header
set columns [split $header \t]
set clock_column [lsearch $columns capture_clock]
set slack_column [lsearch $columns slack]
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  set clock  [lindex $fields $clock_column]
  dict incr misses $clock
  dict set tns $clock [expr {[expr {[dict exists $tns $clock] ? [dict get $tns $clock] : 0.0}] + [lindex $fields $slack_column]}]
}
close $table

set out [open $report_dir/place_timing.txt w]
puts $out [format "%-14s %10s %12s %8s %10s" clock "WNS (ps)" "TNS (ps)" misses "hold (ps)"]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set setup_paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1 -scenes $scene]
  set hold_paths  [find_timing_paths -path_group $clock -path_delay min -group_path_count 1]
  set setup [expr {[llength $setup_paths] ? [format %.1f [get_property [lindex $setup_paths 0] slack]] : "-"}]
  set hold  [expr {[llength $hold_paths]  ? [format %.1f [get_property [lindex $hold_paths 0] slack]]  : "-"}]
  puts $out [format "%-14s %10s %12.1f %8d %10s" $clock $setup \
    [expr {[dict exists $tns $clock] ? [dict get $tns $clock] : 0.0}] [expr {[dict exists $misses $clock] ? [dict get $misses $clock] : 0}] $hold]
}

set block [ord::get_db_block]
set cells 0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
puts $out ""
puts $out [format "%-14s %10d" cells $cells]
puts $out [format "%-14s %10.1f" "area (um2)" [expr {$area / $dbu / $dbu}]]
close $out

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 3 -sort_by_slack -scenes $scene \
  -fields {fanout capacitance slew} -digits 1 > $report_dir/place_paths.txt

puts [read [open $report_dir/place_timing.txt]]
