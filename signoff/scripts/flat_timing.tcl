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

# Leaf input pins that a pin of a partition copy drives inside the copy,
# where the partition's case analysis is set
proc port_loads {instance pattern} {
  set ports [get_pins -quiet $instance/$pattern]
  if {[llength $ports] == 0} {
    error "$instance has no pin $pattern"
  }
  set loads {}
  foreach port $ports {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]] {
      if {[string first "$instance/" [get_full_name $pin]] == 0
          && ![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend loads $pin
      }
    }
  }
  if {[llength $loads] == 0} {
    error "$instance/$pattern drives no cell inside $instance"
  }
  return $loads
}

# Register clock pins of each copy: total, without a clock, on more than
# one clock, and the count on each clock. The clocks of a pin are those
# that the timer propagates to it. all_registers -clock is not used for
# this, because it passes pins held by case analysis.
proc copy_clocking {instances} {
  set tally {}
  foreach instance $instances {
    dict set tally $instance {total 0 unclocked 0 shared 0 clocks {}}
  }
  foreach pin [all_registers -clock_pins] {
    set instance [lindex [split [get_full_name $pin] /] 0]
    if {![dict exists $tally $instance]} {
      continue
    }
    dict with tally $instance {
      incr total
      set names [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
      if {[llength $names] == 0} {
        incr unclocked
      } elseif {[llength $names] > 1} {
        incr shared
      }
      foreach name $names {
        dict incr clocks $name
      }
    }
  }
  lmap instance $instances {
    dict with tally $instance {
      list $instance $total $unclocked $shared $clocks
    }
  }
}

# Register clock pins behind a group of ports: those that capture its
# inputs and those that launch its outputs, as the timer's paths find them
proc port_registers {inputs outputs clock_pins} {
  set found {}
  set paths {}
  if {[llength $inputs]} {
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      lappend paths [get_property $path endpoint]
    }
  }
  if {[llength $outputs]} {
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      lappend paths [get_property $path startpoint]
    }
  }
  foreach pin $paths {
    set cell [get_full_name [get_cells -quiet -of_objects $pin]]
    if {$cell ne "" && [dict exists $clock_pins $cell]} {
      dict set found $cell [dict get $clock_pins $cell]
    }
  }
  dict values $found
}

# The clock pin whose arrival, midway between early and late, lies nearest
# the mean of the group
proc mean_reference {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set best ""
  foreach pin $pins arrival $arrivals {
    if {$best eq "" || abs($arrival - $mean) < [lindex $best 1]} {
      set best [list $pin [expr {abs($arrival - $mean)}]]
    }
  }
  list [lindex $best 0] $mean
}

# Bodies of the Liberty groups that open with a header in some text
proc liberty_groups {text header} {
  set groups {}
  set at 0
  while {[set at [string first $header $text $at]] >= 0} {
    set open [string first "\{" $text $at]
    set depth 0
    for {set index $open} {$index < [string length $text]} {incr index} {
      switch -- [string index $text $index] {
        "\{" { incr depth }
        "\}" { if {[incr depth -1] == 0} { break } }
      }
    }
    lappend groups [string range $text $open $index]
    set at $index
  }
  return $groups
}

# Scan flop masters whose next state, as the kit's Liberty of the corner
# gives it, does not depend on D while SE is 1, and whose conditional
# checks on D all hold only while SE is 0
proc data_ignored_in_shift {masters corner} {
  set process [dict get {slow SS fast FF} $corner]
  set proven {}
  foreach master $masters {
    set vt [dict get {R RVT L LVT SL SLVT} [lindex [split $master _] end]]
    set file [glob -nocomplain $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_*.lib]
    if {[llength $file] != 1} {
      error "no single sequential library of $vt at $process for $master"
    }
    set handle [open [lindex $file 0]]
    set text [read $handle]
    close $handle
    set start [string first "cell ($master)" $text]
    if {$start < 0} {
      error "$master is not in [lindex $file 0]"
    }
    set end [string first "\n  cell (" $text [expr {$start + 1}]]
    set cell [string range $text $start [expr {$end < 0 ? "end" : $end}]]

    # Next state with SE at 1, for both values of D and SI
    if {![regexp {next_state\s*:\s*"([^"]*)"} $cell -> function]} {
      error "$master has no next_state function"
    }
    set tcl_expression [string map {* && + ||} [regsub -all {\m([A-Z]+)\M} $function {$\1}]]
    set SE 1
    foreach SI {0 1} {
      set D 0
      set low [expr $tcl_expression]
      set D 1
      if {[expr $tcl_expression] != $low} {
        error "$master: with SE at 1 its next state ($function) depends on D"
      }
    }

    # The conditional checks on D
    set pin_start [string first "pin (D)" $cell]
    if {$pin_start < 0} {
      error "$master has no pin D"
    }
    set pin_end [string first "pin (" $cell [expr {$pin_start + 1}]]
    set pin [string range $cell $pin_start [expr {$pin_end < 0 ? "end" : $pin_end}]]
    set conditional 0
    foreach group [liberty_groups $pin "timing ()"] {
      if {![regexp {timing_type\s*:\s*(setup|hold)_} $group]} {
        continue
      }
      if {[regexp {when\s*:\s*"([^"]*)"} $group -> condition]} {
        if {![regexp {!\s*SE\M} $condition]} {
          error "$master: a check on D holds with SE at 1 ($condition)"
        }
        incr conditional
      }
    }
    if {$conditional == 0} {
      error "$master: no conditional check on D"
    }
    lappend proven $master $function
  }
  return $proven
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

# Failing endpoints grouped by their pin (D, SI, an output port and so on),
# with the count and the worst slack of each group
proc misses_by_pin {delay} {
  set groups {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
    set pin  [get_property $end endpoint]
    set kind [get_property $pin lib_pin_name]
    if {[get_property $pin is_port] || $kind eq ""} {
      set kind port
    }
    set slack [get_property $end slack]
    if {![dict exists $groups $kind]} {
      dict set groups $kind [list 0 $slack [get_full_name $pin]]
    }
    lassign [dict get $groups $kind] count worst where
    if {$slack < $worst} {
      set worst $slack
      set where [get_full_name $pin]
    }
    dict set groups $kind [list [incr count] $worst $where]
  }
  dict for {kind figures} $groups {
    lassign $figures count worst where
    puts [format "  %-6s %7d %9s  %s" $kind $count [ps $worst] $where]
  }
  if {[dict size $groups] == 0} {
    puts "  none"
  }
}

run_check "Flat timing" {
  set mode        [setting CHECK_MODE func]
  set setup_slack [limit FLAT_SETUP_SLACK_PS 0 min]
  set hold_slack  [limit FLAT_HOLD_SLACK_PS 0 min]

  # --------------------------------------------------------------------------
  # Partition constraints
  # --------------------------------------------------------------------------

  # The top's SDC stops at the partition pins, and the crossings between the
  # lane, transmit and core clocks lie inside. Each copy takes the bounds of
  # the partition's own SDC, with cells scoped to the copy and the clocks
  # renamed to the top clocks on its pins. Bounds on partition ports are
  # left out, because the top bounds the same paths up to those pins.
  # The copy also takes the partition's case analysis, on the cells behind
  # each held pin. Its clocks come from the top and are not defined again.
  set partition_sdc [setting CHECK_PARTITION_SDC]
  require_file $partition_sdc
  set exceptions {}
  set cases {}
  set left_out 0
  set file [open $partition_sdc]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_case_analysis\s} $line]} {
      if {![regexp {^\s*set_case_analysis\s+([01])\s+\[get_ports\s+(\{[^\}]+\}|\S+)\]\s*$} $line -> value ports]} {
        error "cannot apply to the copies: $line"
      }
      lappend cases $value [string trim $ports "{}"]
      continue
    }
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
  if {[llength $exceptions] == 0 && $mode ne "shift"} {
    error "$partition_sdc holds no crossing bound"
  }
  if {[llength $cases] == 0} {
    error "$partition_sdc holds no case analysis"
  }

  # The case analysis goes in ahead of the top's SDC, whose port budgets
  # look up the registers that each clock reaches
  load_corner {
    set instances [partition_instances]
    if {[lindex $instances 0] eq ""} {
      error "no partition is linked from its own netlist"
    }
    set case_pins 0
    foreach instance $instances {
      foreach {value ports} $cases {
        foreach port $ports {
          set loads [port_loads $instance $port]
          set_case_analysis $value $loads
          incr case_pins [llength $loads]
        }
      }
    }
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
  puts "Partition constraints of $partition_sdc in each of [join $instances {, }]:"
  foreach {value ports} $cases {
    puts "  set_case_analysis $value on the loads of $ports"
  }
  puts "  $case_pins cell pins held in all"
  puts "  [llength $exceptions] bounds, $left_out on partition ports left to the top"
  puts "  its clocks, port delays and environment not read: the top's reach the copies"
  puts ""

  # --------------------------------------------------------------------------
  # Parasitics
  # --------------------------------------------------------------------------

  # The timer joins the top's and a copy's part of a net at the partition
  # pin only where the top's parasitics hold a node on that pin. A loaded
  # driver left without parasitics, or with them on part of its net, would
  # be timed with the wire missing.
  set coverage [parasitic_coverage]
  set loaded   [dict get $coverage loaded]
  set partial  [dict get $coverage partial]
  puts "Drivers without parasitics: [llength $loaded] with a load, [dict get $coverage dangling] with none"
  puts "Drivers with parasitics on part of their net: [llength $partial]"
  foreach name [lrange [concat $loaded $partial] 0 9] {
    puts "  $name"
  }
  verdict [expr {[llength $loaded] == 0 && [llength $partial] == 0}] "$mode $::corner parasitics" \
    "[llength $loaded] loaded drivers without parasitics, [llength $partial] with part of their net"
  puts ""

  # --------------------------------------------------------------------------
  # Clocking of the copies
  # --------------------------------------------------------------------------

  # In shift every register of a copy must be reached by the scan clock of
  # the scan_clk port alone, through the copy's scan_clk pin and root
  # multiplexers or through the top's core root multiplexer. The top's SDC
  # also puts a scan clock on the lane and transmit clock ports for the
  # partition views. The copies' case analysis keeps that clock from every
  # register, and its lane port budgets then count from the port edge, as
  # they do with the views. Without it the clock would pass the redundant
  # term of each root multiplexer.
  set scan_clock ""
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq "scan_clk"} {
        set scan_clock [get_name $clock]
      }
    }
  }
  if {$mode eq "shift" && $scan_clock eq ""} {
    error "no clock is defined on the scan_clk port"
  }

  puts [format "%-8s %10s %10s %10s  %s" copy registers unclocked "2+ clocks" clocks]
  foreach row [copy_clocking $instances] {
    lassign $row instance total unclocked shared clocks
    set named [join [lmap {name count} $clocks { string cat $name " " $count }] ", "]
    puts [format "%-8s %10d %10d %10d  %s" $instance $total $unclocked $shared $named]
    set single [expr {$total > 0 && $unclocked == 0 && $shared == 0}]
    if {$mode eq "shift"} {
      set single [expr {$single && [dict keys $clocks] eq [list $scan_clock]}]
      verdict $single "$mode $::corner clocks $instance" "$total registers, all on $scan_clock only: [expr {$single ? "yes" : "no ($named)"}]"
    } else {
      verdict $single "$mode $::corner clocks $instance" "$total registers, $unclocked without a clock, $shared on more than one"
    }
  }
  puts ""

  # --------------------------------------------------------------------------
  # Lane port references in shift
  # --------------------------------------------------------------------------

  # The top's shift SDC counts the lane-side ports from the clock that it
  # puts on the lane and transmit clock ports for the views. With the copies
  # linked, that clock reaches no register, so those budgets would count
  # from the port edge, while the registers behind the ports are clocked
  # through the copy's scan_clk pin, hundreds of ps later. Sign-off counts
  # every budget from the mean arrival at the registers that launch or
  # capture the port, so each copy's lane groups are counted here from the
  # register of that group nearest its mean, with the top's own values.
  if {$mode eq "shift"} {
    set shift_sdc [lindex [setting CHECK_SDC] end]
    require_file $shift_sdc
    set text [read [set file [open $shift_sdc]]]
    close $file
    set values {}
    foreach kind {input output} {
      foreach bound {max min} {
        if {![regexp "set_${kind}_delay\\s+\\{\\*\\}\\\$lane_outside\\s+-$bound\\s+(\\S+)" $text -> value]} {
          error "$shift_sdc gives no lane $kind delay -$bound"
        }
        dict set values $kind $bound $value
      }
    }

    set clock_pins {}
    foreach pin [all_registers -clock_pins] {
      dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set groups {}
    foreach instance $instances {
      set port [string range $instance [string length u_port] end]
      set chain [expr {4 + 4 * $port}]
      set lane0 [expr {2 * $port}]
      set lane1 [expr {2 * $port + 1}]
      lappend groups [list "$instance rx_clk_0" \
        [get_ports [list rx_data_${lane0}* "scan_in\[[expr {$chain + 1}]\]"]] \
        [get_ports [list "scan_out\[[expr {$chain + 1}]\]"]]]
      lappend groups [list "$instance rx_clk_1" \
        [get_ports [list rx_data_${lane1}* "scan_in\[[expr {$chain + 2}]\]"]] \
        [get_ports [list "scan_out\[[expr {$chain + 2}]\]"]]]
      lappend groups [list "$instance tx_clk" \
        [get_ports [list "scan_in\[[expr {$chain + 3}]\]"]] \
        [get_ports [list tx_data_${lane0}* tx_data_${lane1}* "scan_out\[[expr {$chain + 3}]\]"]]]
    }

    # Every reference is found before any delay moves, since each change
    # times the design again
    set references {}
    puts [format "%-20s %8s %8s %10s  %s" "lane group" inputs outputs "mean (ps)" reference]
    foreach group $groups {
      lassign $group label inputs outputs
      set pins [port_registers $inputs $outputs $clock_pins]
      if {[llength $pins] == 0} {
        error "$label: no register behind its ports"
      }
      lassign [mean_reference $pins] reference mean
      lappend references [list $inputs $outputs $reference]
      puts [format "%-20s %8d %8d %10s  %s" $label [llength $inputs] [llength $outputs] [ps $mean] \
        [get_full_name $reference]]
    }
    foreach entry $references {
      lassign $entry inputs outputs reference
      if {[llength $inputs]} {
        set_input_delay -clock $scan_clock -reference_pin $reference -max [dict get $values input max] $inputs
        set_input_delay -clock $scan_clock -reference_pin $reference -min [dict get $values input min] $inputs
      }
      if {[llength $outputs]} {
        set_output_delay -clock $scan_clock -reference_pin $reference -max [dict get $values output max] $outputs
        set_output_delay -clock $scan_clock -reference_pin $reference -min [dict get $values output min] $outputs
      }
    }
    puts ""
  }

  # --------------------------------------------------------------------------
  # Scan flop data pins in shift
  # --------------------------------------------------------------------------

  # With SE at 1 a scan flop's next state does not depend on D, and the
  # kit's conditional checks on D all hold only while SE is 0. The shift
  # constraints hold scan_en at 1, but the timer also applies the cell's
  # unconditional default checks on D. Those are taken out here in shift,
  # once the Liberty of every scan flop in the design is read to show both.
  # They come back in the capture cycle, which is not a mode of this
  # design's sign-off.
  if {$mode eq "shift"} {
    set masters [lsort -unique [lmap cell [get_cells -hierarchical * -filter "ref_name =~ SDF*"] {
      get_property $cell ref_name
    }]]
    if {[llength $masters] == 0} {
      error "no scan flop in the design"
    }
    foreach {master function} [data_ignored_in_shift $masters $::corner] {
      puts "  $master: next state $function, free of D with SE at 1"
      set_disable_timing -from CLK -to D [get_lib_cells */$master]
    }
    puts ""
  }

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
  puts "Failing setup endpoints by pin (count, worst ps, where):"
  misses_by_pin max
  puts "Failing hold endpoints by pin (count, worst ps, where):"
  misses_by_pin min
  puts ""

  # --------------------------------------------------------------------------
  # Port classes
  # --------------------------------------------------------------------------

  print_port_classes [port_class_paths $instances]

  # --------------------------------------------------------------------------
  # Worst paths in full
  # --------------------------------------------------------------------------

  report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1

  verdict [expr {$wns >= $setup_slack}] "$mode $::corner setup" "WNS [ps $wns] ps, TNS [ps $tns] ps, limit $setup_slack ps"
  verdict [expr {$hold >= $hold_slack}] "$mode $::corner hold" "worst [ps $hold] ps, TNS [ps $hold_tns] ps, limit $hold_slack ps"
}
