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

  if {[dict size $clock_limits] == 0} {
    puts "N/A $item: the SDC sets no set_max_transition -clock_path"
    return
  }
  dict for {clock value} $clock_limits {
    puts [format "limit       %-12s %s ps" $clock $value]
  }
  puts ""

  set checked 0
  set over    {}
  set worst   {0 ""}
  foreach pin [clock_network_pins] {
    set limits {}
    foreach clock [get_property $pin clocks] {
      if {[dict exists $clock_limits [get_name $clock]]} {
        lappend limits [dict get $clock_limits [get_name $clock]]
      }
    }
    if {[llength $limits] == 0} {
      continue
    }
    set bound [tcl::mathfunc::min {*}$limits]
    set slew  [get_property $pin slew_max]
    incr checked
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin] $bound]
    }
    if {$slew > $bound} {
      lappend over [list $slew [get_full_name $pin] $bound]
    }
  }
  if {$checked == 0} {
    error "no clock tree pin carries a limited clock"
  }

  puts [format "%-12s %d" "pins" $checked]
  puts [format "%-12s %s ps at %s" "worst" [ps [lindex $worst 0]] [lindex $worst 1]]
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    lassign $entry slew pin bound
    puts [format "%-12s %s ps at %s, limit %s ps" "over" [ps $slew] $pin $bound]
  }
  puts ""
  verdict [expr {[llength $over] == 0}] "$item clock slew" \
    "[llength $over] of $checked clock pins over the limit, worst [ps [lindex $worst 0]] ps"
}
