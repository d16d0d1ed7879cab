# ============================================================================
# pins.tcl : osuna_a2a pins by edge and interface
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu   $::plan::dbu

# ----------------------------------------------------------------------------
# South edge: lane ports under the partition pins
# ----------------------------------------------------------------------------

# A lane, lane clock or lane reset port meets a partition pin on that
# partition's south edge. The port goes on the same M5 track at the die
# edge, so that its buffer in the strip between them sits on a short
# vertical run, in the lane order of the partition's pins.
set south {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "a2a_port"} {
      continue
    }
    set box [[$iterm getMTerm] getBBox]
    if {[$box yMin] > 0} {
      continue
    }
    regexp {u_port(\d+)} [$inst getName] -> port
    set x [expr {[::plan::partition_x $port] + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name [$bterm getName] -layer M5 -location [list $x 0] -force_to_die_boundary

    # Kept from repair until its buffer goes in, ahead of legalizing
    $net setDoNotTouch 1
    lappend south [$bterm getName]
  }
}

# ----------------------------------------------------------------------------
# South edge: partition scan chains beside their partition
# ----------------------------------------------------------------------------

# Chain 4 + 4p + k is chain k of partition p, whose chain pins stand at the
# west end of its north edge. Its two ports go on the die edge in the
# channel west of the partition, 0.48 um apart, so that each link runs up
# the channel to a port buffer at the core's edge and on to the pin.
set chain_ports {}
for {set port 0} {$port < 4} {incr port} {
  set x [expr {[::plan::partition_x $port] - 1.0}]
  for {set chain [expr {4 + 4 * $port}]} {$chain < 8 + 4 * $port} {incr chain} {
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
      place_pin -pin_name $name -layer M5 -location [list $track 0] -force_to_die_boundary
      lappend chain_ports $name
      set x [expr {$x - 0.48}]
    }
  }
}

# ----------------------------------------------------------------------------
# North edge: router and matmul ports
# ----------------------------------------------------------------------------

# Slice j of each 512-bit row stands above SRAM group j, whose banks hold it.
proc row_slice {bus slice} {
  set names {}
  for {set bit [expr {128 * $slice}]} {$bit < 128 * ($slice + 1)} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

set sliced {}
for {set group 0} {$group < 4} {incr group} {
  set left  [::plan::pair_x [expr {2 * $group}]]
  set right [expr {[::plan::pair_x [expr {2 * $group + 1}]] + $::plan::pair_width}]
  set names [concat [row_slice rt_data $group] [row_slice mm_data $group]]
  set_io_pin_constraint -pin_names $names -region [format "top:%.3f-%.3f" $left $right]
  lappend sliced {*}$names
}

# mm_ready enables every register of the matmul row output, which spans
# all four groups, so it enters at the middle of the edge.
set middle [expr {$::plan::die_width / 2}]
set_io_pin_constraint -pin_names mm_ready -region [format "top:%.3f-%.3f" [expr {$middle - 5.0}] [expr {$middle + 5.0}]]

set control {}
foreach port [get_ports {rt_* mm_*}] {
  set name [get_full_name $port]
  if {$name ni $sliced && $name ne "mm_ready"} {
    lappend control $name
  }
}
set_io_pin_constraint -pin_names $control -region top:*

# ----------------------------------------------------------------------------
# West edge: command channel, status, core clock and reset, scan
# ----------------------------------------------------------------------------

# Above the partition row, next to the command decoder
set west {}
foreach port [get_ports {cmd_* sts_* core_rst_n test_mode scan_en scan_in* scan_out*}] {
  set name [get_full_name $port]
  if {$name ni $chain_ports} {
    lappend west $name
  }
}
set west_bottom [expr {$::plan::partition_top + 5.0}]
set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" $west_bottom $::plan::core_top]

# core_clk and scan_clk enter halfway up the edge, level with the middle of
# the sinks, since the tree's trunk from the lower end of the edge cost
# 55 ps of the 600 ps insertion at SS
set clock_middle [expr {[[$block getDieArea] dy] / 2.0 / $dbu}]
set_io_pin_constraint -pin_names {core_clk scan_clk} \
  -region [format "left:%.3f-%.3f" [expr {$clock_middle - 3.0}] [expr {$clock_middle + 3.0}]]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0
