# ============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ============================================================================

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT)
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir   $::env(PLATFORM_DIR)/lef

file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first file sets the time unit (ps), so the macro views come last.
set libraries {}
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
  }
}
foreach library [env_list SYNTH_MACRO_LIBS] {
  lappend libraries $library
}

read_liberty {*}$libraries

set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use {ICGx1_ASAP7_75t_R}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  set tag [string map {VT {}} $vt]
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef [env_list SYNTH_MACRO_LEFS] {
  read_lef $lef
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set rtl_options [list -top $top]
foreach parameter [env_list SYNTH_PARAMETERS] {
  lappend rtl_options -parameter $parameter
}
foreach module [env_list SYNTH_BLACKBOXES] {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)

# Registers keep their RTL names and stay even where constant or equal, so
# that the sign-off structure check can pair them with the RTL.
# The core clock root stays a module of its own, so that a clock can be
# named at its output and the registers behind it get clock gates.
set_keep_hierarchy a2a_clk_mux

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# A copy of core_clk at the top's clock mux output, for synthesis alone. Lane
# and transmit roots get none: a second clock there would hide the crossing
# bounds, and their registers are few.
foreach mux [get_cells -quiet u_core_clk_mux] {
  create_generated_clock -name core_clk_root -source [get_ports core_clk] -divide_by 1 [get_pins [get_name $mux]/clk_out]
}

# Enables of four bits or more become library clock gates
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_results               > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_paths.txt
report_cell_usage -flat      > $out_dir/synth_cells.txt
report_design_area           > $out_dir/synth_area.txt
report_self_check            > $out_dir/synth_check.txt
