# ============================================================================
# synth_eco.tcl : gatesyn synthesis of a unit added by an ECO
# ============================================================================

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef

file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set libraries {}
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
  }
}
read_liberty {*}$libraries

# The flow's bar covers the clock gates too: the unit is clocked from the
# top's existing leaves, and a new gate would change the clock tree.
set_dont_use $::env(SYNTH_DONT_USE)

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  read_lef $lef_dir/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$::env(SYNTH_SOURCES)

# Registers as in the top's own synthesis, so that they pair by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off
set_port_buffer -none
# The unit is placed among the top's cells, where its nets came out at 0.5
# to 1.0 fF of wire for each sink at the first route of run e1, against
# the estimate's 0.17; the ECO keeps the buffers that synthesis builds.
set_layout_estimate -no_port_buffers -figures [list wire_per_sink $::env(UNIT_WIRE_PER_SINK) hand_over 0]
set_thread_count $::env(SYNTH_THREADS)

read_sdc $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT)

write_netlist -flat -noattr $out_dir/synth.v
write_register_record -flat $out_dir/registers.tsv
report_results                > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_paths.txt
report_cell_usage -flat       > $out_dir/synth_cells.txt
