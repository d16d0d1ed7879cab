# ============================================================================
# flat_timing.tcl : setup and hold across the whole hierarchy
# ============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]

set partition_clock_pins {core_clk rx_clk_0 rx_clk_1 tx_clk}

# An empty list would widen a bound to every path, so it stops the check
proc scoped_cells {patterns} {
  set cells [get_cells -quiet [lmap pattern $patterns { scoped $::scope $pattern }]]
  if {[llength $cells] == 0} {
    error "no cell of $::scope matches $patterns"
  }
  return $cells
}

proc scoped_clocks {names} {
  get_clocks [lmap name $names { dict get $::scope_clocks $name }]
}

# Top clock on each clock pin of a partition copy
proc partition_clocks {instance} {
  set clocks {}
  foreach pin_name $::partition_clock_pins {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$pin_name]] {
      if {[string first "$instance/" [get_full_name $pin]] == 0} {
        foreach clock [get_property $pin clocks] {
          dict set clocks $pin_name [get_name $clock]
        }
      }
    }
  }
  return $clocks
}

proc worst_paths {delay count} {
  set rows {}
  set ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    lappend rows [list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  foreach row $rows {
    lassign $row slack from to
    puts [format "  %9s  %s -> %s" [ps $slack] $from $to]
  }
}

run_check "Flat timing" {
  load_corner
  set setup_slack [limit FLAT_SETUP_SLACK_PS 0 min]
  set hold_slack  [limit FLAT_HOLD_SLACK_PS 0 min]

  set instances [partition_instances]
  if {[lindex $instances 0] eq ""} {
    error "no partition is linked from its own netlist"
  }

  # --------------------------------------------------------------------------
  # Partition crossings
  # --------------------------------------------------------------------------

  # The top's SDC stops at the partition pins, and the crossings between the
  # lane, transmit and core clocks lie inside. Each copy takes the bounds of
  # the partition's own SDC, with cells scoped to the copy and the clocks
  # renamed to the top clocks on its pins. Bounds on partition ports are
  # left out, because the top bounds the same paths up to those pins.
  set partition_sdc [setting CHECK_PARTITION_SDC]
  require_file $partition_sdc
  set exceptions {}
  set left_out 0
  set file [open $partition_sdc]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set \w+ \[get_cells)} $line]} {
      continue
    }
    if {[string match {*get_ports*} $line]} {
      incr left_out
      continue
    }
    lappend exceptions [string map {{[get_cells } {[scoped_cells } {[get_clocks } {[scoped_clocks }} $line]
  }
  close $file
  # In shift every domain runs on scan_clk, so the partition's shift SDC
  # rightly has no crossing bound. In functional mode none would mean the
  # wrong file.
  if {[llength $exceptions] == 0 && [setting CHECK_MODE func] ne "shift"} {
    error "$partition_sdc holds no crossing bound"
  }

  # Clocks are looked up for every copy first, since each lookup after a
  # new exception times the whole design again
  set clock_maps {}
  foreach instance $instances {
    dict set clock_maps $instance [partition_clocks $instance]
  }
  foreach instance $instances {
    set ::scope        $instance
    set ::scope_clocks [dict get $clock_maps $instance]
    foreach command $exceptions {
      uplevel #0 $command
    }
  }
  puts "Partition bounds: [llength $exceptions] commands of $partition_sdc in each of"
  puts "[join $instances {, }], $left_out on partition ports left to the top."
  puts ""

  # --------------------------------------------------------------------------
  # Slack
  # --------------------------------------------------------------------------

  set wns  [worst_slack -max]
  set tns  [total_negative_slack -max]
  set hold [worst_slack -min]
  set hold_tns [total_negative_slack -min]

  puts [format "%-22s %12s" "setup WNS (ps)" [ps $wns]]
  puts [format "%-22s %12s" "setup TNS (ps)" [ps $tns]]
  puts [format "%-22s %12s" "worst hold (ps)" [ps $hold]]
  puts [format "%-22s %12s" "hold TNS (ps)" [ps $hold_tns]]
  puts ""
  puts "Worst setup endpoints:"
  worst_paths max 10
  puts "Worst hold endpoints:"
  worst_paths min 10
  puts ""

  verdict [expr {$wns >= $setup_slack}] "[setting CHECK_MODE func] $::corner setup" "WNS [ps $wns] ps, TNS [ps $tns] ps, limit $setup_slack ps"
  verdict [expr {$hold >= $hold_slack}] "[setting CHECK_MODE func] $::corner hold" "worst [ps $hold] ps, TNS [ps $hold_tns] ps, limit $hold_slack ps"
}
