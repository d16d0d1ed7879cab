# ============================================================================
# gray_spread.tcl : Gray pointer arrivals at their synchronizers
# ============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]

# Pointer, launch register, first synchronizer stage
set pointers {
  lane0_write  u_rx_lane_0.wr_gray  u_rx_align.u_sync_0.meta_q
  lane1_write  u_rx_lane_1.wr_gray  u_rx_align.u_sync_1.meta_q
  tx_write     u_tx_fifo.wr_gray_q  u_tx_fifo.u_wr_gray_sync.meta_q
  tx_read      u_tx_fifo.rd_gray_q  u_tx_fifo.u_rd_gray_sync.meta_q
}

# Registers of one pointer by bit, from names such as wr_gray[3]$_DFF_P_
proc pointer_bits {instance register} {
  set name    [scoped $instance $register]
  set literal [regsub -all {[][{}()*+?.^$|\\]} $name {\\&}]
  set bits {}
  foreach cell [get_cells -quiet "$name*"] {
    # Tie cells that the flow names after a register are no pointer bits
    if {[llength [get_pins -quiet -of_objects $cell -filter is_register_clock]] == 0} {
      continue
    }
    if {[regexp "^$literal\\\[(\\d+)\\\]" [get_full_name $cell] -> bit]} {
      dict set bits $bit $cell
    }
  }
  return $bits
}

# A pointer bit that never changes at the depth in use (bit 3 at depth 8)
# is a register whose data pin is tied; it has no crossing to judge.
proc tied_register {cell} {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    if {![regexp {/D$} [get_full_name $pin]]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        return 1
      }
    }
  }
  return 0
}

run_check "Gray-bus spread" {
  load_corner
  set max_path   [limit GRAY_MAX_PATH_PS 560]
  set max_spread [limit GRAY_MAX_SPREAD_PS 120]

  puts "Arrival at the first synchronizer stage from the launch clock source,"
  puts "late analysis, in ps. The spread covers both edges of every bit, with"
  puts "the launch clock. The path of a bit starts at its register's clock pin,"
  puts "as the crossing bound does, which ignores clock latency."
  puts ""

  foreach instance [partition_instances] {
    foreach {pointer launch first_stage} $pointers {
      set item    [string trim "$instance $pointer $::corner"]
      set sources [pointer_bits $instance $launch]
      set targets [pointer_bits $instance $first_stage]
      if {[dict size $sources] == 0 || [lsort [dict keys $sources]] ne [lsort [dict keys $targets]]} {
        verdict 0 $item "launch bits {[lsort [dict keys $sources]]} do not pair with synchronizer bits {[lsort [dict keys $targets]]}"
        continue
      }

      puts [format "%-26s %4s %8s %8s %8s %8s" $item bit clock data rise fall]
      set arrivals {}
      set paths    {}
      set edges    {}
      set constant_bits 0
      foreach bit [lsort -integer [dict keys $sources]] {
        set source [dict get $sources $bit]
        set ends   [find_timing_paths -from $source -to [dict get $targets $bit] -path_delay max]
        if {[llength $ends] == 0} {
          if {[tied_register $source]} {
            puts [format "%-26s %4d %8s" "" $bit constant]
            incr constant_bits
            continue
          }
          verdict 0 "$item bit $bit" "no timed path from the launch register to its synchronizer"
          continue
        }

        # Take the pins before any arrival query, which frees the path ends
        set end     [get_property [lindex $ends 0] endpoint]
        set clock   [get_property [get_pins -of_objects $source -filter is_register_clock] arrival_max_rise]
        set rise    [get_property $end arrival_max_rise]
        set fall    [get_property $end arrival_max_fall]
        set arrival [expr {max($rise, $fall)}]
        lappend arrivals $arrival
        lappend paths [expr {$arrival - $clock}]
        lappend edges $rise $fall
        puts [format "%-26s %4d %8s %8s %8s %8s" "" $bit [ps $clock] [ps [expr {$arrival - $clock}]] [ps $rise] [ps $fall]]
      }
      if {[llength $arrivals] + $constant_bits != [dict size $sources]} {
        continue
      }

      set longest [tcl::mathfunc::max {*}$paths]
      set spread  [expr {[tcl::mathfunc::max {*}$edges] - [tcl::mathfunc::min {*}$edges]}]
      puts [format "%-26s %4s %8s %8s" "" "" "path" [ps $longest]]
      puts [format "%-26s %4s %8s %8s" "" "" "spread" [ps $spread]]
      verdict [expr {$longest <= $max_path}] "$item path" "[ps $longest] ps, limit $max_path ps"
      verdict [expr {$spread <= $max_spread}] "$item spread" "[ps $spread] ps, limit $max_spread ps"
      puts ""
    }
  }
}
