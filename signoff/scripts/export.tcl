# ============================================================================
# export.tcl : netlist and parasitics of one layout
# ============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]

run_check "Export" {
  set def     [setting EXPORT_DEF]
  set out_dir [setting EXPORT_DIR]
  set name    [setting EXPORT_NAME]
  set lefs    [setting EXPORT_LEFS]
  if {$def eq "" || $out_dir eq "" || $name eq ""} {
    error "EXPORT_DEF, EXPORT_DIR and EXPORT_NAME are all needed"
  }
  foreach file [concat [list $def] $lefs] {
    require_file $file
  }
  file mkdir $out_dir

  # --------------------------------------------------------------------------
  # Layout
  # --------------------------------------------------------------------------

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $lefs {
    read_lef $lef
  }
  foreach library [corner_libraries slow] {
    read_liberty $library
  }
  read_def $def
  set block [ord::get_db_block]

  # --------------------------------------------------------------------------
  # Netlist
  # --------------------------------------------------------------------------

  # Taps, fill and decap have no function and no timing view
  set physical {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells [lsort -unique $physical] $out_dir/$name.v

  # --------------------------------------------------------------------------
  # Parasitics
  # --------------------------------------------------------------------------

  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }

  # The technology LEF gives the cuts no resistance. The platform's RC file
  # sets them, as it does in the layout flow.
  source $platform_dir/setRC.tcl
  if {$routed > 0} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/$name.spef
    set source "extracted from [file normalize $def] ($routed routed nets)"
  } else {
    estimate_parasitics -placement -spef_file $out_dir/$name.spef
    set source "placement estimate of [file normalize $def] (no routed nets)"
  }
  set record [open $out_dir/$name.parasitics w]
  puts $record $source
  close $record

  verdict 1 "export $name" "$out_dir/$name.v and .spef, $source"
}
