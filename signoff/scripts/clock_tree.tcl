# ============================================================================
# clock_tree.tcl : insertion delay and skew per clock domain
# ============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]

# Clock pins of a partition copy. At the top only core_clk is judged from
# the partition pin. A lane or transmit clock is judged from the top port,
# through the top's clock buffer, and its pin arrival is only shown.
set partition_clock_pins {core_clk rx_clk_0 rx_clk_1 tx_clk}

# A net that still drives this many register clock pins has no tree
set untreed_fanout 200

proc owner {instances pin} {
  set name [get_full_name $pin]
  foreach instance $instances {
    if {$instance ne "" && [string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return ""
}

# Late clock arrival at a register clock pin, for the edge it samples on
proc sink_arrival {pin clock} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match {DFFL*} $cell]} {
    return [expr {[get_property $pin arrival_max_fall] - [get_property $clock period] / 2.0}]
  }
  return [get_property $pin arrival_max_rise]
}

# Top cells that a clock's source port drives, ahead of any partition pin
proc port_loads {clock} {
  set cells {}
  foreach source [get_property $clock sources] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $source]]] {
      if {[get_property $pin direction] ne "input" || [sta::Pin_is_hierarchical $pin]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      lappend cells "[get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
  return [lsort -unique $cells]
}

proc summary {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# One row of the table, returning its insertion and skew
proc row {label values root_name root} {
  lassign [summary $values] low mean high
  puts [format "%-22s %6d %-16s %8s %8s %8s %9s %7s" $label [llength $values] $root_name \
    [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $root}]] [ps [expr {$high - $low}]]]
  list [expr {$high - $root}] [expr {$high - $low}]
}

run_check "Clock tree" {
  load_corner
  set core_top_insertion  [limit CORE_TOP_INSERTION_PS 600]
  set core_skew           [limit CORE_SKEW_PS 100]
  set partition_insertion [limit PARTITION_INSERTION_PS 350]
  set partition_skew      [limit PARTITION_SKEW_PS 80]
  set lane_insertion      [limit LANE_INSERTION_PS 350]
  set lane_skew           [limit LANE_SKEW_PS 80]

  set instances [partition_instances]
  set flat      [expr {[lindex $instances 0] ne ""}]

  # --------------------------------------------------------------------------
  # Sinks
  # --------------------------------------------------------------------------

  set sinks       {}
  set macros      {}
  set nets        {}
  set lane_copies {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [sink_arrival $pin $clock]
      set cell    [get_property [get_cells -of_objects $pin] ref_name]
      if {![string match *_ASAP7_75t_* $cell]} {
        dict lappend macros $name $arrival
        continue
      }
      set instance [owner $instances $pin]
      if {$name ne "core_clk"} {
        dict set lane_copies $name $instance 1
        set instance ""
      }
      set domain [list $name $instance]
      dict lappend sinks $domain $arrival
      dict incr nets [list $domain [get_full_name [get_nets -of_objects $pin]]]
    }
  }
  if {[dict size $sinks] == 0} {
    error "no register is clocked"
  }

  # A clock without registers has lost its tree or its partition
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[dict size [dict filter $sinks script {domain arrivals} {expr {[lindex $domain 0] eq $name}}]] == 0} {
      verdict 0 "$name $::corner" "no register clock pin carries the clock"
    }
  }

  set widest {}
  dict for {key count} $nets {
    lassign $key domain net
    if {![dict exists $widest $domain] || $count > [lindex [dict get $widest $domain] 0]} {
      dict set widest $domain [list $count $net]
    }
  }

  # --------------------------------------------------------------------------
  # Roots
  # --------------------------------------------------------------------------

  # Top pins are the clocks' source ports
  set top_root {}
  foreach clock [all_clocks] {
    set arrivals {}
    foreach source [get_property $clock sources] {
      lappend arrivals [get_property $source arrival_max_rise]
    }
    if {[llength $arrivals] > 0} {
      dict set top_root [get_name $clock] [tcl::mathfunc::min {*}$arrivals]
    }
  }

  # A partition pin of a flat top is timed at the earliest cell input behind it
  set partition_root {}
  if {$flat} {
    foreach instance $instances {
      foreach pin_name $partition_clock_pins {
        set loads {}
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$pin_name]] {
          if {[string first "$instance/" [get_full_name $pin]] == 0 && [get_property $pin direction] eq "input"} {
            lappend loads $pin
          }
        }
        foreach pin $loads {
          foreach clock [get_property $pin clocks] {
            set key [list [get_name $clock] $instance]
            set arrival [get_property $pin arrival_max_rise]
            if {![dict exists $partition_root $key] || $arrival < [lindex [dict get $partition_root $key] 0]} {
              dict set partition_root $key [list $arrival $pin_name]
            }
          }
        }
      }
    }
  }

  # --------------------------------------------------------------------------
  # Figures
  # --------------------------------------------------------------------------

  puts "Late clock arrival at register clock pins, in ps. Insertion is the latest"
  puts "arrival less the arrival at the root, skew the spread of all arrivals."
  puts ""
  puts [format "%-22s %6s %-16s %8s %8s %8s %9s %7s" domain sinks root min mean max insertion skew]

  set results {}

  # core_clk across the hierarchy, from the top pin
  if {$flat} {
    set values {}
    dict for {domain arrivals} $sinks {
      if {[lindex $domain 0] eq "core_clk"} {
        lappend values {*}$arrivals
      }
    }
    if {[llength $values] == 0 || ![dict exists $top_root core_clk]} {
      verdict 0 "core_clk $::corner" "no core_clk sinks or source found"
    } else {
      lassign [row "core_clk, all" $values "pin core_clk" [dict get $top_root core_clk]] insertion skew
      lappend results [list "core_clk $::corner insertion" $insertion $core_top_insertion "from the top pin"]
      lappend results [list "core_clk $::corner skew" $skew $core_skew "across the hierarchy"]
    }
  }

  # Lane and transmit clocks from their port, core_clk of each partition
  # from its pin
  foreach domain [lsort [dict keys $sinks]] {
    lassign $domain clock instance
    set values [dict get $sinks $domain]
    set label  [string trim "$instance $clock"]
    if {$flat && $clock eq "core_clk" && $instance eq ""} {
      set label "core_clk, top"
    }
    if {$instance eq ""} {
      if {![dict exists $top_root $clock]} {
        verdict 0 "$label $::corner" "the clock has no source pin"
        continue
      }
      set root      [dict get $top_root $clock]
      set root_name "pin [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]"
    } else {
      if {![dict exists $partition_root [list $clock $instance]]} {
        verdict 0 "$label $::corner" "no partition clock pin carries the clock"
        continue
      }
      lassign [dict get $partition_root [list $clock $instance]] root pin_name
      set root_name "pin $pin_name"
    }
    lassign [row $label $values $root_name $root] insertion skew

    lassign [dict get $widest $domain] fanout net
    if {$fanout > $untreed_fanout} {
      verdict 0 "$label $::corner tree" "$fanout register clock pins on net $net: no clock tree"
    }

    # In a flat top, the top's own core_clk registers count only across the hierarchy
    if {$clock eq "core_clk"} {
      if {$flat && $instance eq ""} {
        continue
      }
      lappend results [list "$label $::corner insertion" $insertion $partition_insertion "from the partition pin"]
      lappend results [list "$label $::corner skew" $skew $partition_skew "inside the partition"]
    } else {
      set where [expr {$flat ? "from the top pin" : "from the partition pin"}]
      lappend results [list "$label $::corner insertion" $insertion $lane_insertion $where]
      lappend results [list "$label $::corner skew" $skew $lane_skew "inside the partition"]
    }
  }

  dict for {clock arrivals} $macros {
    lassign [summary $arrivals] low mean high
    puts [format "%-22s %6d %-16s %8s %8s %8s" "$clock, macros" [llength $arrivals] "(not judged)" [ps $low] [ps $mean] [ps $high]]
  }
  puts ""

  # Top share of each lane and transmit clock, up to the partition pin
  if {$flat} {
    puts "Lane and transmit clocks at the partition pins, late arrival in ps. The"
    puts "top share is the pin arrival less the port arrival."
    puts ""
    puts [format "%-10s %-8s %-9s %8s %8s %7s  %s" clock copy pin port "pin" share "driven by the port"]
    foreach clock [lsort [dict keys $lane_copies]] {
      if {![dict exists $top_root $clock]} {
        continue
      }
      set port_arrival [dict get $top_root $clock]
      foreach instance [lsort [dict keys [dict get $lane_copies $clock]]] {
        if {$instance eq ""} {
          continue
        }
        if {![dict exists $partition_root [list $clock $instance]]} {
          verdict 0 "$clock $::corner" "no clock pin of $instance carries the clock"
          continue
        }
        lassign [dict get $partition_root [list $clock $instance]] arrival pin_name
        puts [format "%-10s %-8s %-9s %8s %8s %7s  %s" $clock $instance $pin_name [ps $port_arrival] \
          [ps $arrival] [ps [expr {$arrival - $port_arrival}]] [join [port_loads [get_clocks $clock]] {, }]]
      }
    }
    puts ""
  }

  foreach result $results {
    lassign $result item value bound where
    verdict [expr {$value <= $bound}] $item "[ps $value] ps $where, limit $bound ps"
  }
}
