# ============================================================================
# a2a_port.shift.sdc : link-port partition, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# In shift the top's core root multiplexer drives scan_clk onto core_clk, so
# both pins carry the one clock and every domain is timed against it.
create_clock -name scan_clk -period 5000.0 [get_ports {scan_clk core_clk}]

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

# The lane and transmit clocks are deselected in shift. Holding them also
# cuts the redundant term of each root multiplexer, through which the timer
# would otherwise pass them into the scan_clk domains.
set_case_analysis 0 [get_ports {rx_clk_0 rx_clk_1 tx_clk}]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# 78 ps at SS keeps clock pins under the 60 ps that sign-off reads at TT,
# since the tree's buffers are at least 1.30 times slower at SS
set_max_transition 78.0 -clock_path [all_clocks]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# scan_clk: every port
# ----------------------------------------------------------------------------

set shift_inputs  [get_ports -filter "direction == input" {scan_in* cfg_* snd_* rcv_* rx_data_* core_rst_n rx_rst_n_* tx_rst_n}]
set shift_outputs [all_outputs]
set shift_outside [at_mean_arrival scan_clk]

set_input_delay  {*}$shift_outside -max 2000.0 $shift_inputs
set_input_delay  {*}$shift_outside -min    0.0 $shift_inputs
set_output_delay {*}$shift_outside -max 2000.0 $shift_outputs
set_output_delay {*}$shift_outside -min    0.0 $shift_outputs
