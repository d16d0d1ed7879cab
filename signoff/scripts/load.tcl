# ============================================================================
# load.tcl : one corner of a level, and verdict procedures
# ============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set failures     0

# A setting may tighten a limit of the specification, never loosen it
proc limit {name spec {sense max}} {
  set value [setting $name $spec]
  if {![string is double -strict $value]} {
    error "$name = '$value' is not a number"
  }
  if {($sense eq "max" && $value > $spec) || ($sense eq "min" && $value < $spec)} {
    error "$name = $value is looser than the specification's $spec"
  }
  return $value
}

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

proc verdict {passed item text} {
  if {$passed} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}

proc run_check {name body} {
  if {[catch {uplevel #0 $body} message] == 1} {
    puts "FAIL $name: could not run: $message"
    exit 1
  }
  if {$::failures > 0} {
    puts "$name: $::failures failed"
    exit 1
  }
  puts "$name: all passed"
  exit 0
}

proc ps {value} {
  format %.1f $value
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

proc corner_libraries {corner} {
  set process [dict get {slow SS fast FF} $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set file $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib
      if {$group ne "SEQ"} {
        append file .gz
      }
      lappend files $file
    }
  }
  return $files
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

proc require_file {file} {
  if {![file exists $file]} {
    error "$file is missing"
  }
}

# Netlists, parasitics and constraints of CHECK_CORNER. Each parasitics
# entry is a file or INSTANCE=FILE for a copy of a partition. A script given
# as before_constraints runs on the linked design ahead of the SDC.
proc load_corner {{before_constraints {}}} {
  set corner [setting CHECK_CORNER]
  if {$corner ni {slow fast}} {
    error "CHECK_CORNER must be slow or fast, not '$corner'"
  }
  set ::corner $corner

  set libraries   [concat [corner_libraries $corner] [setting CHECK_LIBS]]
  set netlists    [setting CHECK_NETLISTS]
  set parasitics  [setting CHECK_SPEF]
  set constraints [setting CHECK_SDC]
  if {$netlists eq ""} {
    error "no netlist given (CHECK_NETLISTS)"
  }
  if {$parasitics eq ""} {
    error "no parasitics given (CHECK_SPEF)"
  }
  if {$constraints eq ""} {
    error "no constraints given (CHECK_SDC)"
  }
  foreach file [concat $libraries $netlists $constraints] {
    require_file $file
  }

  puts "corner      $corner ([dict get {slow SS fast FF} $corner] libraries)"
  puts "database    [setting CHECK_DATABASE [join $netlists { }]]"

  foreach library $libraries {
    read_liberty $library
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design [setting CHECK_TOP]

  foreach entry $parasitics {
    if {$entry eq "none"} {
      verdict 0 parasitics "none given, wires are ideal"
      continue
    }
    set path ""
    set file $entry
    regexp {^([^=]+)=(.+)$} $entry -> path file
    require_file $file
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
    set source $file
    if {[file exists [file rootname $file].parasitics]} {
      set record [open [file rootname $file].parasitics]
      set source [string trim [read $record]]
      close $record
    }
    puts "parasitics [expr {$path eq "" ? "" : "$path: "}]$source"
  }

  set ::clock_tree_built [setting CHECK_CLOCK_TREE 1]
  uplevel #0 $before_constraints
  foreach sdc $constraints {
    read_sdc $sdc
  }
  puts "constraints [join $constraints { }]"
  puts ""
}

# Drivers whose parasitics cover only some pins of their net, and drivers
# with a load but no parasitics at all. A driver with no load has no wire
# to extract, so it is only counted.
proc parasitic_coverage {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set lists {unannotated {} partial {}}
  set current ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
      set current unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
      set current partial
    } elseif {[regexp {^ (\S+)$} $line -> name] && $current ne ""} {
      dict lappend lists $current $name
    } elseif {[regexp {^  \S+$} $line] && $current eq "partial"} {
      continue
    } elseif {[string trim $line] ne ""} {
      error "cannot parse the parasitics coverage line '$line'"
    }
  }
  if {$current ne "partial"} {
    error "the parasitics coverage report has no count of partially annotated drivers"
  }

  set loaded {}
  set dangling 0
  foreach name [dict get $lists unannotated] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq "" || [llength $pin] != 1} {
      error "cannot find the driver $name of the parasitics coverage report"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    } else {
      incr dangling
    }
  }
  dict create loaded $loaded partial [dict get $lists partial] dangling $dangling
}

# Hardened partitions linked from their own netlist, or the partition itself
proc partition_instances {} {
  set instances {}
  foreach cell [get_cells -quiet -filter "ref_name == a2a_port" *] {
    if {[llength [get_cells -quiet [get_full_name $cell]/*]] > 0} {
      lappend instances [get_full_name $cell]
    }
  }
  if {[llength $instances] == 0} {
    set instances [list ""]
  }
  return [lsort $instances]
}

proc scoped {instance name} {
  expr {$instance eq "" ? $name : "$instance/$name"}
}

# ----------------------------------------------------------------------------
# Port classes
# ----------------------------------------------------------------------------

# Partition pins of each class of paths between the top and a copy
set port_classes {
  lane_rx   {rx_data_*}
  tx        {tx_data_*}
  core      {cfg_* snd_* rcv_* sts_* core_rst_n}
  scan_in   {scan_in*}
  scan_out  {scan_out*}
}

# Worst setup and hold path through the pins of each class over every copy,
# as {class {setup {SLACK FROM TO} hold {SLACK FROM TO}}}, slack in ps or
# "none" where no constrained path passes. Each worst path is printed in
# full as it is found.
proc port_class_paths {instances} {
  set found {}
  foreach {class patterns} $::port_classes {
    set pins {}
    foreach instance $instances {
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet [scoped $instance $pattern]]
      }
    }
    if {[llength $pins] == 0} {
      error "no pin of class $class ($patterns) on [join $instances {, }]"
    }

    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        dict set found $class $check {none - -}
        puts "$class $check: no constrained path through [llength $pins] pins"
        puts ""
        continue
      }
      set end   [lindex $ends 0]
      set slack [get_property $end slack]
      set from  [get_property $end startpoint]
      set to    [get_property $end endpoint]
      dict set found $class $check [list [ps $slack] [get_full_name $from] [get_full_name $to]]

      puts "$class $check, worst of [llength $pins] pins:"
      report_checks -from $from -through $pins -to $to -path_delay $delay \
        -format full_clock_expanded -fields {input_pins slew cap} -digits 1
    }
  }
  return $found
}

proc print_port_classes {paths} {
  puts "Port classes, worst slack through the partition pins (ps):"
  puts [format "  %-10s %10s %10s" class setup hold]
  dict for {class checks} $paths {
    puts [format "  %-10s %10s %10s" $class [lindex [dict get $checks setup] 0] [lindex [dict get $checks hold] 0]]
  }
  puts ""
  puts "Worst path of each class:"
  dict for {class checks} $paths {
    dict for {check path} $checks {
      lassign $path slack from to
      puts [format "  %-10s %-6s %9s  %s -> %s" $class $check $slack $from $to]
    }
  }
  puts ""
}
