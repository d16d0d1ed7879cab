# ============================================================================
# check_place.tcl : placed design against constraints, macros and supplies
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set report_dir $::env(REPORTS_DIR)
set failures   {}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# The project's own SDC is read again on the placed netlist, so that a
# pattern that lost its objects in synthesis or repair shows up here.
tee -variable sdc_log -quiet [list read_sdc $::env(SDC_FILE)]
source $::env(PLATFORM_DIR)/setRC.tcl

set unmatched [regexp -all -inline -line {^.*(not found|does nothing).*$} $sdc_log]
if {[llength $unmatched] > 0} {
  lappend failures "[llength $unmatched] constraints match nothing"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

estimate_parasitics -placement
tee -variable setup_log -quiet [list check_setup -unconstrained_endpoints -verbose]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $setup_log -> unconstrained
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints"
}

# ----------------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------------

set placement_faults [check_placement -verbose]
if {$placement_faults ne "" && $placement_faults > 0} {
  lappend failures "$placement_faults placement faults"
}

set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set grid    [$tech getManufacturingGrid]
set die     [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set macro_faults {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend macro_faults "$name lies outside the die"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend macro_faults "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend macro_faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[llength $macro_faults] > 0} {
  lappend failures "[llength $macro_faults] illegal macros"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supply_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supply_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supply_pins] > 0} {
  lappend failures "[llength $open_supply_pins] supply pins on no net"
}

set grid_faults {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch { check_power_grid -net [$net getName] } message]} {
      lappend grid_faults "[$net getName]: $message"
    }
  }
}
if {[llength $grid_faults] > 0} {
  lappend failures "[llength $grid_faults] supply nets not connected"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set out [open $report_dir/place_checks.txt w]
puts $out "unmatched constraints   [llength $unmatched]"
puts $out "unconstrained endpoints $unconstrained"
puts $out "placement faults        [expr {$placement_faults eq "" ? 0 : $placement_faults}]"
puts $out "macros                  [llength $macros]"
puts $out "illegal macros          [llength $macro_faults]"
puts $out "open supply pins        [llength $open_supply_pins]"
puts $out "open supply nets        [llength $grid_faults]"
foreach line [concat $unmatched $macro_faults $grid_faults [lrange $open_supply_pins 0 19]] {
  puts $out "  $line"
}
if {$unconstrained > 0} {
  puts $out $setup_log
}
close $out

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "Error: $failure"
  }
  puts "See $report_dir/place_checks.txt"
  exit 1
}
puts "Placed design checks pass: [file tail $report_dir]/place_checks.txt"
