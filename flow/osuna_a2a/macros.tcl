# ============================================================================
# macros.tcl : osuna_a2a partition and SRAM placement
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# u_port0 to the west, so that lanes 0 to 7 run west to east along the edge.
# The row is placed through the database, on the 0.432 um grid that
# place_macro would not keep.
set dbu $::plan::dbu
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "a2a_port"} {
    continue
  }
  regexp {u_port(\d+)} [$inst getName] -> port
  $inst setOrient R0
  $inst setOrigin [expr {round([::plan::partition_x $port] * $dbu)}] \
    [expr {round($::plan::partition_y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# The channels and the ends of the partition row stay plain routing, so
# the rows there are taken out before taps go in. The strip below is kept
# for the port buffers: the placer leaves it empty, and legalizing may
# still put a buffer there.
set block [ord::get_db_block]
foreach row [$block getRows] {
  set y [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
  if {$y >= $::plan::partition_y - 0.001 && $y < $::plan::partition_top} {
    odb::dbRow_destroy $row
  }
}
set strip [odb::dbBlockage_create $block [expr {round($::plan::core_left * $dbu)}] \
  [expr {round($::plan::core_bottom * $dbu)}] [expr {round($::plan::core_right * $dbu)}] \
  [expr {round($::plan::partition_y * $dbu)}]]
$strip setSoft

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Group j holds the banks of row slice j: send banks j and j+4 in pair 2j,
# receive banks j and j+4 in pair 2j+1. The pins are on the west edge in R0,
# so the first bank of a pair faces the channel to its west and the second,
# mirrored, the channel to its east.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  regexp {(snd|rcv)_bank(\d+)} [$inst getName] -> window bank
  set group  [expr {$bank % 4}]
  set pair   [expr {2 * $group + ($window eq "rcv" ? 1 : 0)}]
  set second [expr {$bank >= 4}]
  set x      [expr {[::plan::pair_x $pair] + $second * $::plan::sram_width}]
  place_macro -macro_name [$inst getName] -exact \
    -orientation [expr {$second ? "MY" : "R0"}] \
    -location [list $x $::plan::sram_y]
}
