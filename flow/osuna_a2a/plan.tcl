# ============================================================================
# plan.tcl : osuna_a2a floorplan geometry for macros and pins
# ============================================================================

# Hooks are sourced inside procedures, so the plan lives in its own namespace.
namespace eval ::plan {
  variable db    [ord::get_db]
  variable block [ord::get_db_block]
  variable dbu   [$block getDbUnitsPerMicron]
  variable die   [$block getDieArea]
  variable core  [$block getCoreArea]

  variable die_width  [expr {[$die dx] / double($dbu)}]
  variable core_left  [expr {[$core xMin] / double($dbu)}]
  variable core_right [expr {[$core xMax] / double($dbu)}]
  variable core_top   [expr {[$core yMax] / double($dbu)}]

  variable partition_master [$db findMaster a2a_port]
  variable partition_width  [expr {[$partition_master getWidth]  / double($dbu)}]
  variable partition_height [expr {[$partition_master getHeight] / double($dbu)}]
  variable sram_master      [$db findMaster fakeram_256x128]
  variable sram_width       [expr {[$sram_master getWidth]  / double($dbu)}]
  variable sram_height      [expr {[$sram_master getHeight] / double($dbu)}]

  # --------------------------------------------------------------------------
  # Partitions: one row on the south edge
  # --------------------------------------------------------------------------

  # Origins are multiples of 0.432 um, which holds the partition pins on the
  # top's M5 tracks (0.048 um) and on the placement sites (0.054 um). The
  # row stands on a strip of 24 rows for the lane port buffers, of which
  # the 2 um next to the partitions are cut for the macro halo.
  variable channel_width 8.640
  variable core_bottom   [expr {[$core yMin] / double($dbu)}]
  variable strip_height  6.480
  variable partition_y   [expr {$core_bottom + $strip_height}]
  variable row_width     [expr {4 * $partition_width + 3 * $channel_width}]
  variable partition_x0  [expr {floor(($die_width - $row_width) / 2 / 0.432) * 0.432}]
  variable partition_top [expr {$partition_y + $partition_height}]

  # --------------------------------------------------------------------------
  # SRAMs: one row of eight back-to-back pairs above the crossbar band
  # --------------------------------------------------------------------------

  # The band between the partitions and the SRAMs carries the crossbars and
  # the receive staging registers, about 1,100 horizontal wires. The row
  # is lifted to a multiple of 2.16 um, which is whole M4 tracks (0.048 um)
  # and, since the core starts on one too, whole rows (0.27 um), so that the
  # banks' M4 pins lie on tracks.
  # Off the tracks the router finds no access to any of them.
  variable band_height 50.0
  variable sram_step   2.160
  variable sram_y      [expr {ceil(($partition_top + $band_height) / $sram_step - 1e-6) * $sram_step}]

  # Nine equal channels, one at each end of the row and one between pairs,
  # snapped to the sites so that the rows between the pairs stay whole.
  variable pair_width  [expr {2 * $sram_width}]
  variable sram_channel [expr {floor(($core_right - $core_left - 8 * $pair_width) / 9 / 0.054) * 0.054}]
}

# Left edge of SRAM pair k (0 to 7); group j holds pairs 2j and 2j+1
proc ::plan::pair_x {pair} {
  variable core_left
  variable sram_channel
  variable pair_width
  expr {$core_left + $sram_channel + $pair * ($pair_width + $sram_channel)}
}

# Left edge of partition p (0 to 3)
proc ::plan::partition_x {port} {
  variable partition_x0
  variable partition_width
  variable channel_width
  expr {$partition_x0 + $port * ($partition_width + $channel_width)}
}
