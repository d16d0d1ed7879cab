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

  # A copy without its netlist is a black box whose buses cannot be timed
  foreach cell [get_cells -quiet -filter "ref_name == a2a_port" *] {
    if {[llength [get_cells -quiet [get_full_name $cell]/*]] == 0} {
      verdict 0 "[get_full_name $cell] $::corner" "the partition copy is not linked, its Gray buses cannot be timed"
    }
  }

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
      set edges    {}
      set worst    {}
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
        set path    [expr {$arrival - $clock}]
        lappend arrivals $arrival
        lappend edges $rise $fall
        if {$worst eq "" || $path > [lindex $worst 0]} {
          set worst [list $path $bit [get_full_name $source]]
        }
        puts [format "%-26s %4d %8s %8s %8s %8s" "" $bit [ps $clock] [ps $path] [ps $rise] [ps $fall]]
      }
      if {[llength $arrivals] + $constant_bits != [dict size $sources]} {
        continue
      }
      if {[llength $arrivals] == 0} {
        verdict 0 $item "every bit is tied, no crossing was timed"
        continue
      }

      lassign $worst longest worst_bit worst_register
      set spread [expr {[tcl::mathfunc::max {*}$edges] - [tcl::mathfunc::min {*}$edges]}]
      puts [format "%-26s %4s %8s %8s   bit %d %s" "" "" "path" [ps $longest] $worst_bit $worst_register]
      puts [format "%-26s %4s %8s %8s" "" "" "spread" [ps $spread]]
      verdict [expr {$longest <= $max_path}] "$item path" \
        "[ps $longest] ps at bit $worst_bit ($worst_register), limit $max_path ps"
      verdict [expr {$spread <= $max_spread}] "$item spread" "[ps $spread] ps, limit $max_spread ps"
      puts ""
    }
  }
}
