# ============================================================================
# osuna_a2a.shift.sdc : top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# In shift every lane and transmit root inside the partitions selects
# scan_clk. The partitions' timing views tie their lane and transmit
# registers to the lane and transmit clock pins, so scan_clk is also defined
# on those ports to time that side of each partition at the shift period.
create_clock -name scan_clk -period 5000.0 [get_ports {scan_clk rx_clk_* tx_clk_*}]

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

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# scan_clk: every port
# ----------------------------------------------------------------------------

set shift_inputs  [get_ports -filter "direction == input" {scan_in* cmd_* rt_* mm_* rx_data_* core_rst_n rx_rst_n_* tx_rst_n_*}]
set shift_outputs [all_outputs]
set shift_outside [at_mean_arrival scan_clk]

set_input_delay  {*}$shift_outside -max 2000.0 $shift_inputs
set_input_delay  {*}$shift_outside -min    0.0 $shift_inputs
set_output_delay {*}$shift_outside -max 2000.0 $shift_outputs
set_output_delay {*}$shift_outside -min    0.0 $shift_outputs
