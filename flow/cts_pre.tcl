# ============================================================================
# cts_pre.tcl : SRAM clock pins off the tree, tree builder settings
# ============================================================================

if {[info exists ::env(ROUTER_HOOKS)] && [file exists $::env(ROUTER_HOOKS)/cts_pre.tcl]} {
  source $::env(ROUTER_HOOKS)/cts_pre.tcl
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder puts SRAMs on one macro tree with the partitions and
# clocks them well ahead of the registers, which then costs hundreds of
# hold buffers. Each SRAM clock pin leaves its net here and is hung on the
# register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  set clocks [lmap clock [get_property [get_pins [$inst getName]/clk] clocks] { get_name $clock }]
  lappend ::sram_clock_pins [list [$inst getName] $clocks]
  $clock_pin disconnect
}
if {[llength $::sram_clock_pins] > 0} {
  puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins taken off their nets"
}
