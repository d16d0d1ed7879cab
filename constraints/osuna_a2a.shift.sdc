# ============================================================================
# osuna_a2a.shift.sdc : top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# In shift every lane and transmit root inside the partitions selects
# scan_clk, but the partitions' timing views tie their lane and transmit
# registers to the lane and transmit clock pins. The scan clock is defined
# there as scan_clk, at the shift period, and on the scan_clk port as
# scan_clk_core, which reaches the top's registers through the core root
# multiplexer. Each port budget then counts from the registers that really
# launch or capture it: the top's for scan_clk_core, and the partition pins
# (no register of the top) for scan_clk.
#
# Sign-off reads one timing view of the partition at each corner for every
# mode, and that view refers its lane-side arcs to the lane and transmit
# clock pins alone, so the shift clock is kept on those ports. The flat
# timing check instead clocks the partitions from scan_clk through their
# root multiplexers, as the silicon does.
create_clock -name scan_clk      -period 5000.0 [get_ports {rx_clk_* tx_clk_*}]
create_clock -name scan_clk_core -period 5000.0 [get_ports scan_clk]

set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold   8.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every root multiplexer selects scan_clk and the reset
# synchronizers hold their domains out of reset
set_case_analysis 1 [get_ports test_mode]

# Shift mode: scan flip-flops take their scan inputs
set_case_analysis 1 [get_ports scan_en]

# core_clk is deselected in shift. Holding it also cuts the redundant term
# of the core root multiplexer, through which the timer would otherwise pass
# core_clk into the scan_clk domain.
set_case_analysis 0 [get_ports core_clk]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The window banks have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# 73 ps at SS keeps clock pins under the 60 ps that sign-off reads at TT,
# since the tree's buffers (BUFx24 the least) are at least 1.22 times
# slower at SS
set_max_transition 73.0 -clock_path [all_clocks]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# scan_clk_core: core ports and the core-side chains
# ----------------------------------------------------------------------------

# Chains 0 to 3 are the top's own, and chain 4 + 4p is the core chain of
# partition p. Chains 4 + 4p + k for k = 1 to 3 run in its lane and
# transmit domains.
set core_chains {}
set lane_chains {}
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain >= 4 && ($chain - 4) % 4 != 0} {
    lappend lane_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}

set core_inputs  [get_ports -filter "direction == input" [concat $core_chains {cmd_* rt_* mm_* core_rst_n rx_rst_n_* tx_rst_n_*}]]
set core_outputs [get_ports -filter "direction == output" [concat $core_chains {cmd_* rt_* mm_* sts_*}]]
set core_outside [at_mean_arrival scan_clk_core]

set_input_delay  {*}$core_outside -max 2000.0 $core_inputs
set_input_delay  {*}$core_outside -min    0.0 $core_inputs
set_output_delay {*}$core_outside -max 2000.0 $core_outputs
set_output_delay {*}$core_outside -min    0.0 $core_outputs

# ----------------------------------------------------------------------------
# scan_clk: lane ports and the lane-side chains
# ----------------------------------------------------------------------------

set lane_inputs  [get_ports -filter "direction == input" [concat $lane_chains rx_data_*]]
set lane_outputs [get_ports -filter "direction == output" [concat $lane_chains tx_data_*]]
set lane_outside [at_mean_arrival scan_clk]

set_input_delay  {*}$lane_outside -max 2000.0 $lane_inputs
set_input_delay  {*}$lane_outside -min    0.0 $lane_inputs
set_output_delay {*}$lane_outside -max 2000.0 $lane_outputs
set_output_delay {*}$lane_outside -min    0.0 $lane_outputs
