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
# entry is a file or INSTANCE=FILE for a copy of a partition.
proc load_corner {} {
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
  foreach sdc $constraints {
    read_sdc $sdc
  }
  puts "constraints [join $constraints { }]"
  puts ""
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
