# ============================================================================
# lane_hold.sdc : lane inputs held against the clock pins, flow only
# ============================================================================

# The top has no register on a lane or transmit clock, so it times these
# inputs from the clock at the partition pin, about 150 ps (FF) ahead of
# the mean register arrival that the committed budgets count from. The
# flow repairs their hold against the pin as well. The committed budgets
# still hold, and so does the top's hold at these pins.
set_input_delay -clock rx_clk_0 -min 0.0 -add_delay [get_ports {rx_data_0* scan_in[1]}]
set_input_delay -clock rx_clk_1 -min 0.0 -add_delay [get_ports {rx_data_1* scan_in[2]}]
set_input_delay -clock tx_clk   -min 0.0 -add_delay [get_ports {scan_in[3]}]
