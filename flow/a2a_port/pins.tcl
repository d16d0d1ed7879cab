# ============================================================================
# pins.tcl : a2a_port pins, lanes south and core side north
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

# Port names of a bus, lowest bit first
proc bus_bits {pattern} {
  set names [lmap port [get_ports $pattern] { get_full_name $port }]
  lsort -dictionary $names
}

# ----------------------------------------------------------------------------
# South edge: lanes in lane order
# ----------------------------------------------------------------------------

# Lane 0 fills the west half and lane 1 the east half, each with its clock
# and reset at its west end. The transmit clock and reset serve both lanes
# and stand between them.
set south {}
foreach lane {0 1} {
  if {$lane == 1} {
    lappend south tx_clk tx_rst_n
  }
  lappend south rx_clk_$lane rx_rst_n_$lane
  lappend south {*}[bus_bits rx_data_${lane}*]
  lappend south {*}[bus_bits tx_data_${lane}*]
}

# Even spread over the edge, on the M5 tracks (offset 0.012, pitch 0.048)
set edge_margin 2.0
set step [expr {($die_width - 2 * $edge_margin) / ([llength $south] - 1)}]
set index 0
foreach name $south {
  set x [expr {$edge_margin + $index * $step}]
  set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  incr index
}

# ----------------------------------------------------------------------------
# North edge: core side, status, core clock and reset, scan
# ----------------------------------------------------------------------------

# The scan chain pins take the west end, where the top's scan ports for
# this partition stand in the channel beside it.
set chain_pins [lmap port [get_ports {scan_in* scan_out*}] { get_full_name $port }]
set_io_pin_constraint -pin_names $chain_pins -region [format "top:%.3f-%.3f" $edge_margin [expr {$edge_margin + 10.0}]]

set north {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $south && $name ni $chain_pins} {
    lappend north $name
  }
}
set_io_pin_constraint -pin_names $north -region top:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $edge_margin
