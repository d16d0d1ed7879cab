# ============================================================================
# eco_route.tcl : incremental routes, repair of the joined paths, refill
# ============================================================================

source [file join [file dirname [info script]] eco_util.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/eco_4_place.odb
source $::env(LAYER_PARASITICS_FILE)

# The floorplan's routing layers, which keep clock wires on M4 and above
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

set wires_before [dict create]
foreach net [$block getNets] {
  dict set wires_before [$net getName] [eco_wire_key $net]
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# The nets of the new cells lose their wires and guides, the global route
# gives them new guides and the detailed route wires them. Nets that the
# router reports with violations are routed once more from scratch.
proc route_new_nets {block label {insts {}}} {
  if {[llength $insts] == 0} {
    set insts [eco_new_insts $block]
  }
  eco_unroute [eco_nets_of $insts]
  global_route -start_incremental
  global_route -end_incremental
  set report $::env(REPORTS_DIR)/eco_${label}_drc.rpt
  detailed_route -output_drc $report -verbose 1
  for {set attempt 0} {$attempt < 2} {incr attempt} {
    set names {}
    if {[file exists $report]} {
      set file [open $report]
      foreach {match name} [regexp -all -inline {net:([^\s&]+)} [read $file]] {
        lappend names $name
      }
      close $file
    }
    set names [lsort -unique $names]
    if {[llength $names] == 0} {
      return
    }
    puts "eco_route: violations on [llength $names] nets after the $label route, routed again"
    set nets [lmap name $names { set net [$block findNet $name]; if {$net eq "NULL"} continue; set net }]
    eco_unroute $nets
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1
  }
  if {[file size $report] > 0} {
    error "eco_route: violations left after the $label route, see $report"
  }
}

# Both corners from one extraction, as the flow's final step writes it
proc load_extraction {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$name.spef
  read_extraction $name
}

proc read_extraction {name} {
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(OBJECTS_DIR)/$name.spef
  }
}

proc worst_slack {delay scene} {
  set slacks [lmap path [find_timing_paths -path_delay $delay -group_path_count 1 -scenes $scene] {
    get_property $path slack
  }]
  expr {[llength $slacks] > 0 ? [tcl::mathfunc::min {*}$slacks] : "nan"}
}

proc report_slack {label} {
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    puts [format "eco_route: %-12s %-12s setup %8.1f ps  hold %8.1f ps" $label $scene \
      [worst_slack max $scene] [worst_slack min $scene]]
  }
}

# ----------------------------------------------------------------------------
# First route
# ----------------------------------------------------------------------------

# The port budgets take the register nearest the mean clock arrival as
# their reference, chosen as the constraints are read, so the constraints
# are read once the first extraction is in. The functional ones are then
# written for the flow's final report, before the repair's own slew limit.
define_process_corner -ext_model_index 0 X
route_new_nets $block first
load_extraction eco_first
source [file join [file dirname [info script]] .. modes.tcl]
read_extraction eco_first
set_mode func
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
report_slack "first route"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair may change the new cells and the nets that they are on, and
# nothing else: every other cell and net of the top is held by dont_touch,
# and every start cell is LOCKED, for the repair alone. ECO_REPAIR_SLEW, when
# set, is a slew limit in ps for the repair alone, below the library's: it
# has repair buffer the unit's fan-out ahead of its setup repair.
proc repair_round {block round} {
  set new_names [dict create]
  foreach inst [eco_new_insts $block] {
    dict set new_names [$inst getName] 1
  }
  set open_nets [dict create]
  foreach net [eco_nets_of [eco_new_insts $block]] {
    dict set open_nets [$net getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set statuses [eco_lock $block]

  # The unit's paths from the release pins set the die's worst slack, and
  # a setup margin of 3 ps left them at 0.4 ps after extraction, so repair
  # aims at 10. Hold keeps the level's margin.
  repair_design
  repair_timing_helper -setup -setup_margin 10
  repair_timing_helper -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)

  foreach object $held {
    $object setDoNotTouch 0
  }
  detailed_placement
  eco_unlock $block $statuses
  set moved [eco_moved_cells $block]
  if {[llength $moved] > 0} {
    error "eco_route: [llength $moved] start cells moved, first [lindex $moved 0]"
  }

  route_new_nets $block repair_$round
  load_extraction eco_repair_$round
  report_slack "repair $round"
}

if {[info exists ::env(ROUTER_HOOKS)] && [file exists $::env(ROUTER_HOOKS)/repair.tcl]} {
  source $::env(ROUTER_HOOKS)/repair.tcl
}
if {[info exists ::env(ECO_HOOKS)] && [file exists $::env(ECO_HOOKS)/repair.tcl]} {
  source $::env(ECO_HOOKS)/repair.tcl
}

set unit_masters [dict create]
foreach inst [eco_new_insts $block] {
  dict set unit_masters [$inst getName] [[$inst getMaster] getName]
}

set_dont_use $::env(DONT_USE_CELLS)
set_mode func
if {[info exists ::env(ECO_REPAIR_SLEW)] && $::env(ECO_REPAIR_SLEW) ne "none"} {
  set_max_transition $::env(ECO_REPAIR_SLEW) [current_design]
  puts "eco_route: repair slew limit $::env(ECO_REPAIR_SLEW) ps"
} else {
  puts "eco_route: repair under the library's slew limits"
}
# On extracted wires each round sizes a few cells at a time and gains less
# than the one before, so rounds go on until timing is met, up to six
for {set round 1} {$round <= 6} {incr round} {
  repair_round $block $round
  set missed 0
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    if {[worst_slack max $scene] < 0 || [worst_slack min $scene] < 0} {
      set missed 1
    }
  }
  if {!$missed} {
    break
  }
}

# ----------------------------------------------------------------------------
# Hold of release 1.1's paths
# ----------------------------------------------------------------------------

# The new flops load 15 leaves of the core clock, whose latency rose by up
# to 12 ps, so a few scan hops of release 1.1 beside them fall under the
# ECO's hold target. Each such end with setup room gets one small buffer, as
# the top's own hold ECO gives them, with every start cell locked, and only
# the buffers' nets are routed again.
set hold_ends {}
foreach mode {func shift} {
  set_mode $mode
  foreach path [find_timing_paths -path_delay min -slack_max $::env(HOLD_ECO_TARGET) \
                  -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] eq "input" && [get_property $pin slack_max] > $::env(HOLD_ECO_SETUP_ROOM)} {
      lappend hold_ends [get_full_name $pin]
    }
  }
}
set_mode func
set hold_ends [lsort -unique $hold_ends]
puts "eco_route: [llength $hold_ends] hold ends under $::env(HOLD_ECO_TARGET) ps with setup room"

if {[llength $hold_ends] > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set statuses [eco_lock $block]
  foreach end $hold_ends {
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $end]]]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::env(HOLD_ECO_BUFFER) -load_pins [get_pins $end] \
      -buffer_name eco_hold_fix -net_name eco_hold_fix_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  detailed_placement
  eco_unlock $block $statuses
  set moved [eco_moved_cells $block]
  if {[llength $moved] > 0} {
    error "eco_route: [llength $moved] start cells moved by the hold fix, first [lindex $moved 0]"
  }
  set hold_buffers [lmap inst [eco_new_insts $block] {
    if {![string match "eco_hold_fix*" [$inst getName]]} continue
    set inst
  }]
  route_new_nets $block hold $hold_buffers
  load_extraction eco_hold
  report_slack "hold fix"
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

# Every cell that the ECO added is named for what it is: the unit's own
# cells u_rel_hold.*, the cells that repair put on the unit's nets
# u_rel_hold_repair.* after the name that repair gave them (rebuffer for
# setup, load_slew for slew and load, hold for hold), and the hold buffers on
# release 1.1's paths eco_hold_fix*. The record keeps repair's own name.
set cells [open $::env(OBJECTS_DIR)/eco_route_cells.txt w]
foreach inst [eco_new_insts $block] {
  set name [$inst getName]
  set origin $name
  if {[dict exists $unit_masters $name]} {
    set before [dict get $unit_masters $name]
  } else {
    set before "-"
    if {![string match "eco_hold_fix*" $name]} {
      set name "u_rel_hold_repair.$name"
      $inst rename $name
    }
  }
  puts $cells [list $name $before [[$inst getMaster] getName] {*}[$inst getLocation] $origin]
}
close $cells

set rerouted [open $::env(OBJECTS_DIR)/eco_rerouted_nets.txt w]
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $wires_before $name] && [dict get $wires_before $name] ne [eco_wire_key $net]} {
    puts $rerouted [list $name old]
  } elseif {![dict exists $wires_before $name]} {
    puts $rerouted [list $name new]
  }
}
close $rerouted

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set fillers [open $::env(OBJECTS_DIR)/eco_fillers.txt w]
foreach inst [$block getInsts] {
  if {[eco_is_filler [$inst getMaster]]} {
    puts $fillers [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
close $fillers

write_db $::env(RESULTS_DIR)/6_1_fill.odb
