# ============================================================================
# buffer_classes.tcl : hold buffer chains, their ends and clock skew
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage  $::env(LAYOUT_STAGE)
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] modes.tcl]
switch -glob $stage {
  4_* { estimate_parasitics -placement }
  5_* { estimate_parasitics -global_routing }
  default {
    foreach scene [sta::scenes] {
      read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
    }
  }
}

set block [ord::get_db_block]
set hold_pattern {^hold(_eco)?[0-9]*$}

proc is_hold {inst} {
  regexp $::hold_pattern [$inst getName]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# A chain starts at a hold buffer whose input is not driven by another one
# and takes every hold buffer behind it. Its ends are the other loads.
set chains {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set driver ""
  set net [[input_iterm $inst] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [is_hold $driver]} {
    continue
  }
  set members {}
  set loads {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue member]
    lappend members [$member getName]
    set out [[output_iterm $member] getNet]
    foreach bterm [$out getBTerms] {
      lappend loads [list port [$bterm getName]]
    }
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_hold [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend loads [list pin [pin_name $iterm]]
      }
    }
  }
  lappend chains [list $members $loads]
}
puts "buffer_classes: [llength $chains] chains"

# ----------------------------------------------------------------------------
# Clock path of a register
# ----------------------------------------------------------------------------

# Drivers from a clock pin up to the root, nearest first
proc clock_drivers {inst_name} {
  set inst [$::block findInst $inst_name]
  set pin ""
  foreach name {CLK clk} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL"} {
      break
    }
  }
  if {$pin eq "NULL" || $pin eq ""} {
    return {}
  }
  set drivers {}
  set net [$pin getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    lappend drivers [$cell getName]
    set next [$cell findITerm CLK]
    if {$next eq "NULL"} {
      set next [$cell findITerm A]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  list "$inst_name/[[$pin getMTerm] getName]" $drivers
}

proc arrival {pin kind} {
  if {[catch {get_property [get_pins $pin] $kind} value] || $value eq ""} {
    return ""
  }
  return $value
}

# ----------------------------------------------------------------------------
# Ends
# ----------------------------------------------------------------------------

proc cell_kind {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    return port
  }
  set master [[$inst getMaster] getName]
  switch -glob $master {
    fakeram*  { return sram }
    a2a_port  { return partition }
    SDF* - DFF* - DHL* - DLL* { return register }
    default   { return logic }
  }
}

set out [open $::env(REPORTS_DIR)/buffer_classes_$corner.tsv w]
puts $out [join {chain buffers end end_kind scene slack hold_delay endpoint start start_kind launch_clock capture_clock launch_leaf capture_leaf launch_arrival capture_arrival common common_early common_late members} \t]
set index 0
foreach chain $chains {
  lassign $chain members loads
  set first "[lindex $members 0]/A"
  foreach load $loads {
    lassign $load kind name
    if {$kind eq "port"} {
      set end_pins [get_ports $name]
      set end_kind port
    } else {
      set end_pins [get_pins $name]
      set end_kind [cell_kind [file dirname $name]]
    }
    foreach scene [sta::scenes] {
      set scene_name [$scene name]
      set paths [find_timing_paths -path_delay min -through $end_pins -scenes $scene_name \
        -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        puts $out [join [list $index [llength $members] $name $end_kind $scene_name - - - - - - - - - - - - - - [join $members ,]] \t]
        continue
      }
      set path [lindex $paths 0]
      set begin ""
      set after ""
      set previous_hold 0
      foreach point [get_property $path points] {
        set pin_object [get_property $point pin]
        set full [get_full_name $pin_object]
        set cell_name [file dirname $full]
        set in_chain [expr {[lsearch -exact $members $cell_name] >= 0}]
        if {$in_chain && $begin eq ""} {
          set begin [get_property $point arrival]
        }
        if {!$in_chain && $previous_hold && $after eq ""} {
          set after [get_property $point arrival]
        }
        set previous_hold $in_chain
      }
      set hold_delay [expr {$begin ne "" && $after ne "" ? $after - $begin : ""}]
      set start [get_full_name [get_property $path startpoint]]
      set endpoint [get_full_name [get_property $path endpoint]]
      set start_cell [file dirname $start]
      set start_kind [expr {[string first / $start] < 0 ? "port" : [cell_kind $start_cell]}]
      set end_cell [file dirname $endpoint]
      set end_register [expr {[string first / $endpoint] < 0 ? "port" : [cell_kind $end_cell]}]

      set launch {- {}}
      set capture {- {}}
      if {$start_kind in {register sram}} {
        set launch [clock_drivers $start_cell]
      }
      if {$end_register in {register sram}} {
        set capture [clock_drivers $end_cell]
      }
      lassign $launch launch_pin launch_drivers
      lassign $capture capture_pin capture_drivers
      set launch_arrival  [expr {$launch_pin eq "-" ? "-" : [arrival $launch_pin arrival_min_rise]}]
      set capture_arrival [expr {$capture_pin eq "-" ? "-" : [arrival $capture_pin arrival_max_rise]}]
      set common "-"
      set common_arrival "-\t-"
      foreach driver $launch_drivers {
        if {[lsearch -exact $capture_drivers $driver] >= 0} {
          set common $driver
          set output [output_iterm [$block findInst $driver]]
          set common_arrival "[arrival [pin_name $output] arrival_min_rise]\t[arrival [pin_name $output] arrival_max_rise]"
          break
        }
      }
      puts $out [join [list $index [llength $members] $name $end_kind $scene_name \
        [format %.2f [get_property $path slack]] \
        [expr {$hold_delay eq "" ? "-" : [format %.2f $hold_delay]}] \
        $endpoint $start $start_kind $launch_pin $capture_pin \
        [expr {[llength $launch_drivers] ? [lindex $launch_drivers 0] : "-"}] \
        [expr {[llength $capture_drivers] ? [lindex $capture_drivers 0] : "-"}] \
        $launch_arrival $capture_arrival $common $common_arrival [join $members ,]] \t]
    }
  }
  incr index
}
close $out

# ----------------------------------------------------------------------------
# Scan hops
# ----------------------------------------------------------------------------

# Every scan input, traced back through hold buffers to the flop or port
# that shifts into it, with the leaf buffers of both clock pins
set out [open $::env(REPORTS_DIR)/scan_hops_$corner.tsv w]
puts $out [join {flop previous hold_buffers launch_leaf capture_leaf launch_arrival capture_arrival common common_early common_late} \t]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set buffers 0
  set previous "-"
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      set previous [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[is_hold $driver] || [string match BUF* [[$driver getMaster] getName]] || [string match INV* [[$driver getMaster] getName]]} {
      if {[is_hold $driver]} {
        incr buffers
      }
      set net [[input_iterm $driver] getNet]
      continue
    }
    set previous [$driver getName]
    break
  }
  lassign [clock_drivers [$inst getName]] capture_pin capture_drivers
  set launch_drivers {}
  set launch_arrival "-"
  if {$previous ne "-" && [$block findInst $previous] ne "NULL"} {
    lassign [clock_drivers $previous] launch_pin launch_drivers
    set launch_arrival [arrival $launch_pin arrival_min_rise]
  }
  set common "-"
  set common_arrival "-\t-"
  foreach driver $launch_drivers {
    if {[lsearch -exact $capture_drivers $driver] >= 0} {
      set common $driver
      set common_pin [pin_name [output_iterm [$block findInst $driver]]]
      set common_arrival "[arrival $common_pin arrival_min_rise]\t[arrival $common_pin arrival_max_rise]"
      break
    }
  }
  puts $out [join [list [$inst getName] $previous $buffers \
    [expr {[llength $launch_drivers] ? [lindex $launch_drivers 0] : "-"}] \
    [expr {[llength $capture_drivers] ? [lindex $capture_drivers 0] : "-"}] \
    $launch_arrival [arrival $capture_pin arrival_max_rise] $common $common_arrival] \t]
}
close $out
puts "buffer_classes: wrote $::env(REPORTS_DIR)/buffer_classes_$corner.tsv"
