# ============================================================================
# scan_replace.tcl : plain flip-flops swapped for their scan twins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  error "scan_replace: the design has no scan_en port"
}
set scan_enable [$scan_port getNet]

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

# DFFHQNx1 to x3 have SDFH twins of the same size and pin names. Flops with
# an asynchronous reset (DFFASRHQN, the reset synchronizers) have none, and
# stay out of the chains. Instances are kept by name: after cells are
# destroyed and created, some handles from getInsts report destroyed objects.
set candidates {}
set gates      {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x[123])(_ASAP7_75t_\w+)$} $master -> size flavour]} {
    lappend candidates [list [$inst getName] SDFH$size$flavour]
  } elseif {[string match ICG* $master]} {
    lappend gates [$inst getName]
  }
}
if {[llength $candidates] == 0} {
  error "scan_replace: no DFFHQN flip-flops in [$block getName]"
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# A gate's test enable goes to scan_en, so that shift clocks every flop. The
# tie it had is removed once nothing else uses it.
foreach name $gates {
  set enable [[$block findInst $name] findITerm SE]
  set tie    [$enable getNet]
  if {$tie eq $scan_enable} {
    continue
  }
  if {$tie ne "NULL"} {
    $enable disconnect
    set loads [lmap iterm [$tie getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] == 0 && [llength [$tie getBTerms]] == 0} {
      foreach iterm [$tie getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$tie getITerms]] == 0} {
        odb::dbNet_destroy $tie
      }
    }
  }
  $enable connect $scan_enable
}

# ----------------------------------------------------------------------------
# Exceptions on the flip-flops
# ----------------------------------------------------------------------------

# The flops are rebuilt below, which drops every exception that names them
# with a long STA-3294 warning each. The constraints are written out now and
# read again afterwards.
set sdc_copy $::env(OBJECTS_DIR)/scan_replace.sdc
file mkdir $::env(OBJECTS_DIR)
write_sdc -no_timestamp $sdc_copy

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# swapMaster refuses masters with more pins (ODB-0045), so each flop is
# destroyed and created again under its own name, in its own place.
set swapped [dict create]
set added   0
set created_nets 0
foreach candidate $candidates {
  lassign $candidate name twin_name
  set inst [$block findInst $name]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan_replace: no master $twin_name"
  }
  set master [$inst getMaster]
  set nets   [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location  [$inst getLocation]
  set orient    [$inst getOrient]
  set status    [$inst getPlacementStatus]
  set old_area  [expr {[$master getWidth] * [$master getHeight]}]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status

  # A flop whose output nothing reads still needs a net to start the next link
  if {[dict get $nets QN] eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_$created_nets"]
    incr created_nets
    dict set nets QN $net
  }
  foreach pin {D CLK QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan findITerm $pin] connect [dict get $nets $pin]
    }
  }

  # SI loops back to the flop's own output until the chains are stitched
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]

  dict incr swapped "[$master getName] $twin_name"
  incr added [expr {[$twin getWidth] * [$twin getHeight] - $old_area}]
}

read_sdc $sdc_copy

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/scan_replace.txt w]
puts $report [format "%-28s %-24s %8s" from to count]
dict for {pair count} $swapped {
  puts $report [format "%-28s %-24s %8d" {*}$pair $count]
}
puts $report ""
puts $report [format "%-28s %8d" "flops swapped" [llength $candidates]]
puts $report [format "%-28s %8d" "nets created" $created_nets]
puts $report [format "%-28s %8d" "clock gates on scan_en" [llength $gates]]
puts $report [format "%-28s %8.1f" "area added (um2)" [expr {double($added) / $dbu / $dbu}]]
close $report

puts "scan_replace: [llength $candidates] flops swapped, [format %.1f [expr {double($added) / $dbu / $dbu}]] um2 added"
