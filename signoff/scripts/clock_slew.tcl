# ============================================================================
# clock_slew.tcl : slew at every clock tree pin against the SDC
# ============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]

# The SDC's clock-path limits are noted as each call passes on to the timer.
# read_sdc runs the file in the timer's own namespace, so the command is
# replaced there.
set clock_limits {}
rename ::sta::set_max_transition ::sta::timer_set_max_transition
proc ::sta::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -not -glob $args -*]
    set value  [lindex $values 0]
    foreach object [concat {*}[lrange $values 1 end]] {
      if {[string match *_p_Clock $object]} {
        set name [get_name $object]
      } elseif {[llength [get_clocks -quiet $object]] == 1} {
        set name [get_name [get_clocks $object]]
      } else {
        continue
      }
      if {![dict exists $::clock_limits $name] || $value < [dict get $::clock_limits $name]} {
        dict set ::clock_limits $name $value
      }
    }
  }
  timer_set_max_transition {*}$args
}
rename ::set_max_transition ""
interp alias {} ::set_max_transition {} ::sta::set_max_transition

# Pins of the clock network, from each clock source through buffers, gates
# and multiplexers to the register and macro clock pins. A port, and a
# hierarchical pin inside its instance, pass on to the net of their name.
proc clock_network_pins {} {
  set queue {}
  foreach clock [all_clocks] {
    lappend queue {*}[get_property $clock sources]
  }
  set seen {}
  set pins {}
  while {[llength $queue] > 0} {
    set driver [lindex $queue end]
    set queue  [lrange $queue 0 end-1]
    if {[sta::Pin_is_top_level_port $driver]} {
      set nets [get_nets -quiet [get_full_name $driver]]
    } else {
      set nets [get_nets -quiet -of_objects $driver]
    }
    while {[llength $nets] > 0} {
      set net  [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      foreach pin [get_pins -quiet -of_objects $net] {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {[sta::Pin_is_hierarchical $pin]} {
          lappend nets {*}[get_nets -quiet $name]
          continue
        }
        if {[get_property $pin direction] ne "input" || [llength [get_property $pin clocks]] == 0} {
          continue
        }
        lappend pins $pin
        if {[get_property $pin is_register_clock]} {
          continue
        }
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          if {[llength [get_property $output clocks]] > 0 && ![dict exists $seen [get_full_name $output]]} {
            dict set seen [get_full_name $output] 1
            lappend pins $output
            lappend queue $output
          }
        }
      }
    }
  }
  return $pins
}

run_check "Clock-pin slew" {
  load_corner
  set mode [setting CHECK_MODE func]
  set item "$mode $::corner"

  # The limit is required, so a mode without one fails
  if {[dict size $clock_limits] == 0} {
    verdict 0 "$item limit" "the SDC sets no set_max_transition -clock_path"
    return
  }
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    if {[dict exists $clock_limits $clock]} {
      puts [format "limit       %-14s %s ps" $clock [dict get $clock_limits $clock]]
    } else {
      verdict 0 "$item $clock limit" "the SDC sets no set_max_transition -clock_path on the clock"
    }
  }
  puts ""

  # Each pin counts for every clock that it carries
  set figures   {}
  set over_pins {}
  set read      {}
  foreach pin [clock_network_pins] {
    set slew [get_property $pin slew_max]
    set name [get_full_name $pin]
    dict set read $name 1
    foreach clock [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]] {
      if {![dict exists $clock_limits $clock]} {
        continue
      }
      set bound [dict get $clock_limits $clock]
      if {![dict exists $figures $clock]} {
        dict set figures $clock {count 0 excess 0 worst -1 at ""}
      }
      dict with figures $clock {
        incr count
        if {$slew > $worst} {
          set worst $slew
          set at    $name
        }
        if {$slew > $bound} {
          incr excess
          dict set over_pins $name [list $slew $bound]
        }
      }
    }
  }
  if {[dict size $figures] == 0} {
    error "no clock tree pin carries a limited clock"
  }

  # A register clock pin that the walk from the sources missed was not read
  foreach clock [all_clocks] {
    set missed {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![dict exists $read [get_full_name $pin]]} {
        lappend missed [get_full_name $pin]
      }
    }
    if {[llength $missed] > 0} {
      verdict 0 "$item [get_name $clock] pins" \
        "[llength $missed] register clock pins not reached from the clock source, such as [lindex $missed 0]"
    }
  }

  puts "Worst slew over the pins of each clock network, late analysis, in ps."
  puts ""
  puts [format "%-14s %7s %8s %7s %6s  %s" clock pins worst limit over "worst pin"]
  foreach clock [lsort [dict keys $figures]] {
    dict with figures $clock {
      puts [format "%-14s %7d %8s %7s %6d  %s" $clock $count [ps $worst] [dict get $clock_limits $clock] $excess $at]
    }
  }
  puts ""

  set ranked {}
  dict for {name entry} $over_pins {
    lappend ranked [list {*}$entry $name]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 19] {
    lassign $entry slew bound name
    puts [format "over %8s ps at %s, limit %s ps" [ps $slew] $name $bound]
  }
  if {[llength $ranked] > 0} {
    puts ""
  }

  # A clock that reaches no pin has no network to judge
  foreach clock [lsort [dict keys $clock_limits]] {
    if {![dict exists $figures $clock]} {
      verdict 0 "$item $clock clock slew" "no clock tree pin carries the clock"
      continue
    }
    dict with figures $clock {
      verdict [expr {$excess == 0}] "$item $clock clock slew" \
        "$excess of $count pins over the limit, worst [ps $worst] ps at $at, limit [dict get $clock_limits $clock] ps"
    }
  }
}
