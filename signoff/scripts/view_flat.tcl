# ============================================================================
# view_flat.tcl : partition views against flat timing, by port class
# ============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]

# {class {setup SLACK hold SLACK}} from the class table of a flat report
proc flat_port_classes {report} {
  require_file $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file

  set slacks {}
  set table 0
  foreach line $lines {
    if {[string match "Port classes*" $line]} {
      set table 1
      continue
    }
    if {!$table} {
      continue
    }
    if {[string trim $line] eq ""} {
      break
    }
    if {![regexp {^\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> class setup hold]} {
      error "cannot parse '$line' in the class table of $report"
    }
    if {$class ne "class"} {
      dict set slacks $class [dict create setup $setup hold $hold]
    }
  }
  foreach {class patterns} $::port_classes {
    if {![dict exists $slacks $class]} {
      error "$report has no figures of class $class"
    }
  }
  return $slacks
}

run_check "View and flat timing" {
  set corner [setting CHECK_CORNER]
  if {$corner ni {slow fast}} {
    error "CHECK_CORNER must be slow or fast, not '$corner'"
  }
  set ::corner $corner
  set mode      [setting CHECK_MODE func]
  set tolerance [limit VIEW_FLAT_DIFF_PS 5.0 max]

  # The flat figures are read first, so that a missing report stops the
  # check before the layout is loaded
  set flat [flat_port_classes [setting CHECK_FLAT_REPORT]]

  # --------------------------------------------------------------------------
  # Top with the partition views
  # --------------------------------------------------------------------------

  # The layout is read from its DEF, as sign-off reads it, so that the
  # views are known as blocks and no port budget counts from a view's pin
  set def         [setting CHECK_DEF]
  set lefs        [setting CHECK_LEFS]
  set rules       $platform_dir/rcx_patterns.rules
  set constraints [setting CHECK_SDC]
  set views       [setting CHECK_LIBS]
  set libraries   [concat [corner_libraries $corner] $views]
  foreach file [concat [list $def $rules] $lefs $libraries $constraints] {
    require_file $file
  }

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $lefs {
    read_lef $lef
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_def $def

  # The parasitics are extracted here, as sign-off does. A name that holds
  # the divider (u_core_clk_mux/_03_) is not found again when they are read
  # back onto the layout, so such cells and nets are renamed for the session.
  set block [ord::get_db_block]
  set renamed {}
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first / $name] >= 0} {
      if {![$object rename [string map {/ _} $name]]} {
        error "cannot rename $name"
      }
      lappend renamed $name
    }
  }
  set work [setting CHECK_WORK]
  if {$work eq "" || ![file isdirectory $work]} {
    error "no folder for the extracted parasitics (CHECK_WORK)"
  }
  set spef [file join $work view_flat_[pid].spef]
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
  file delete $spef
  set ::clock_tree_built 1
  foreach sdc $constraints {
    read_sdc $sdc
  }

  puts "corner      $corner ([dict get {slow SS fast FF} $corner] libraries), $mode mode"
  puts "layout      $def"
  puts "views       [join $views { }]"
  puts "parasitics  extracted from the layout with [file tail $rules]"
  puts "renamed     [llength $renamed] cells and nets with / in their names: [join $renamed {, }]"
  puts "constraints [join $constraints { }]"
  puts "flat        [setting CHECK_FLAT_REPORT]"
  puts ""

  set instances [lsort [lmap cell [get_cells -quiet -filter "ref_name == a2a_port" *] { get_full_name $cell }]]
  if {[llength $instances] == 0} {
    error "no a2a_port instance at the top"
  }

  set coverage [parasitic_coverage]
  set loaded   [llength [dict get $coverage loaded]]
  set partial  [llength [dict get $coverage partial]]
  verdict [expr {$loaded == 0 && $partial == 0}] "$mode $corner parasitics" \
    "$loaded loaded drivers without parasitics, $partial with part of their net"
  puts ""

  set view_paths [port_class_paths $instances]
  print_port_classes $view_paths
  puts "Views: setup WNS [ps [worst_slack -max]] ps, worst hold [ps [worst_slack -min]] ps"
  puts ""

  # --------------------------------------------------------------------------
  # Comparison
  # --------------------------------------------------------------------------

  # A negative difference is slack that the views give and the flat
  # netlists do not
  puts "Worst slack by port class (ps), flat less view:"
  puts [format "  %-10s %10s %10s %10s   %10s %10s %10s" class "setup view" flat diff "hold view" flat diff]
  set rows {}
  foreach {class patterns} $::port_classes {
    set row [list $class]
    foreach check {setup hold} {
      set view_slack [lindex [dict get $view_paths $class $check] 0]
      set flat_slack [dict get $flat $class $check]
      if {![string is double -strict $view_slack] || ![string is double -strict $flat_slack]} {
        lappend row $view_slack $flat_slack -
        lappend rows [list $class $check $view_slack $flat_slack ""]
        continue
      }
      set difference [expr {$flat_slack - $view_slack}]
      lappend row $view_slack $flat_slack [ps $difference]
      lappend rows [list $class $check $view_slack $flat_slack $difference]
    }
    puts [format "  %-10s %10s %10s %10s   %10s %10s %10s" {*}$row]
  }
  puts ""

  set missing 0
  foreach row $rows {
    lassign $row class check view_slack flat_slack difference
    # In shift the flat check leaves out the scan flops' checks on D, so a
    # class whose paths all end on D has no flat path there
    if {$difference eq "" && $mode eq "shift" && $flat_slack eq "none"} {
      puts [format "%-8s %s %s %s %s: view %s ps, no flat path, since every path of the class ends on D" \
        "-" $mode $corner $class $check $view_slack]
      continue
    }
    if {$difference eq ""} {
      verdict 0 "$mode $corner $class $check" "no figure to compare (view $view_slack, flat $flat_slack)"
      incr missing
      continue
    }
    # A class that differs by more than the tolerance is a finding, which
    # the design specification explains; flat timing itself is judged by
    # the flat timing check
    set state [expr {abs($difference) <= $tolerance ? "agrees" : "finding"}]
    puts [format "%-8s %s %s %s %s: view %s ps, flat %s ps, difference %s ps, tolerance %s ps" $state \
      $mode $corner $class $check $view_slack $flat_slack [ps $difference] $tolerance]
  }
  if {$missing == 0} {
    verdict 1 "$mode $corner comparison" "every port class timed on views and flat"
  }
}
