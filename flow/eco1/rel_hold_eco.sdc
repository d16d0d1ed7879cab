# ============================================================================
# rel_hold_eco.sdc : constraints of the release hold synthesized alone
# ============================================================================

create_clock -name core_clk -period 943.0 [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks core_clk]
set_clock_uncertainty -hold   8.0 [get_clocks core_clk]

# Each input is a net of the top that already has its own loads, and most
# arrive over tens of microns, so inputs are taken as weak drivers.
set_driving_cell -lib_cell INVx1_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Arrivals as the routed top of release 1.1 gives them at the nets that the
# unit is joined to, counted from the clock at its registers. The release
# pins come after the long wire down from the north edge, the other matmul
# pins after their port buffers, about 120 um away.
set_input_delay -clock core_clk -max 680.0 [get_ports {rel_valid rel_slot*}]
set_input_delay -clock core_clk -max 620.0 [get_ports {req_valid req_slot* mm_ready}]
set_input_delay -clock core_clk -min   0.0 [get_ports {rel_valid rel_slot* req_valid req_slot* mm_ready}]

# The release registers stand beside the unit, the matmul reader's about
# 100 um away
set_input_delay -clock core_clk -max 100.0 [get_ports {rel_valid_q_n rel_slot_q_n*}]
set_input_delay -clock core_clk -max 250.0 [get_ports {rst_n req_ready_n slot_ready_n* mm_valid_n mm_last_n
  acc_fresh_q_n acc_slot_q_n* acc_ready_q_n*}]
set_input_delay -clock core_clk -min   0.0 [get_ports {rst_n req_ready_n slot_ready_n* mm_valid_n mm_last_n
  rel_valid_q_n rel_slot_q_n* acc_fresh_q_n acc_slot_q_n* acc_ready_q_n*}]

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# The channel takes the place of rel_slot_q and rel_valid_q, whose paths
# into quota_q meet setup by 59 ps behind an inverted register output that
# arrives 132 ps after the clock. It must be ready within about 130 ps.
set_output_delay -clock core_clk -max 780.0 [get_ports {chan_valid_n chan_slot_n*}]
set_output_delay -clock core_clk -min   0.0 [get_ports {chan_valid_n chan_slot_n*}]
