# ============================================================================
# clock_slew_eco.tcl : larger drivers on clock nets near the slew limit
# ============================================================================

# Repair leaves clock nets alone, and scan_clk, held by case analysis in
# func, reaches the partitions through buffers that repair placed for data.
# In shift those nets carry the clock, and the constraints' clock-path slew
# limit binds there too. A clock net whose slowest load pin is over the
# target in any scene gets the next larger buffer as its driver, up to
# CLOCK_SLEW_ECO_ROUNDS steps, and only the moved cells' nets are routed
# again.
set target [expr {double($::env(CLOCK_SLEW_ECO_TARGET))}]
set rounds $::env(CLOCK_SLEW_ECO_ROUNDS)
set ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

extract_parasitics -for_timing -exact -ext_model_file $::env(RCX_RULES)

# Clock nets of every mode, from each source through buffers, inverters,
# gates and multiplexers
proc clock_nets {} {
  set nets {}
  foreach mode {func shift} {
    set_mode $mode
    set queue {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        if {[sta::Pin_is_top_level_port $source]} {
          lappend queue [get_nets -quiet [get_full_name $source]]
        } else {
          lappend queue [get_nets -quiet -of_objects $source]
        }
      }
    }
    while {[llength $queue] > 0} {
      set net   [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      if {$net eq "" || [dict exists $nets [get_full_name $net]]} {
        continue
      }
      dict set nets [get_full_name $net] 1
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input" || [llength [get_property $pin clocks]] == 0
            || [get_property $pin is_register_clock]} {
          continue
        }
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          if {[llength [get_property $output clocks]] > 0} {
            lappend queue [get_nets -quiet -of_objects $output]
          }
        }
      }
    }
  }
  set_mode func
  dict keys $nets
}

# Worst load pin slew of a net over every scene, in ps
proc worst_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# The next larger buffer of the same threshold, or "" at the top
proc next_buffer {master ladder} {
  if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_\w+)$} $master -> size suffix]} {
    return ""
  }
  set step [lsearch -exact $ladder $size]
  if {$step < 0 || $step == [llength $ladder] - 1} {
    return ""
  }
  return "[lindex $ladder [expr {$step + 1}]]_$suffix"
}

set block   [ord::get_db_block]
set nets    [clock_nets]
set resized {}
for {set round 0} {$round < $rounds} {incr round} {
  set changed 0
  foreach net $nets {
    if {[worst_load_slew $net] <= $target} {
      continue
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    set inst   [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set larger [next_buffer [[$inst getMaster] getName] $ladder]
    if {$larger eq "" || [$inst isDoNotTouch]} {
      continue
    }
    if {[dict size $resized] == 0} {
      global_route -start_incremental
    }
    replace_cell [$inst getName] $larger
    dict set resized [$inst getName] $larger
    incr changed
  }
  if {$changed == 0} {
    break
  }
}

# Nets that no larger buffer brought under the target stay for sign-off
set over 0
foreach net [lsort $nets] {
  set slew [worst_load_slew $net]
  if {$slew > $target} {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    puts [format "clock_slew_eco: %s still at %.1f ps, driven by %s" $net $slew \
      [expr {$driver eq "" ? "a port" : [get_full_name $driver]}]]
    incr over
  }
}
dict for {inst master} $resized {
  puts "clock_slew_eco: $inst now $master"
}
puts "clock_slew_eco: [llength $nets] clock nets, [dict size $resized] drivers resized, $over nets over $target ps"

if {[dict size $resized] > 0} {
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 0
}
