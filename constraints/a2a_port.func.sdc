# ============================================================================
# a2a_port.func.sdc : link-port partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Lane clocks at their fastest (1.0 GHz +300 ppm)
create_clock -name core_clk -period 943.0  [get_ports core_clk]
create_clock -name rx_clk_0 -period 999.7  [get_ports rx_clk_0]
create_clock -name rx_clk_1 -period 999.7  [get_ports rx_clk_1]
create_clock -name tx_clk   -period 1000.0 [get_ports tx_clk]

set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold   8.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the lane and transmit root multiplexers pass their own
# clocks and the reset synchronizers pass their resets
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan flip-flops capture their functional inputs
set_case_analysis 0 [get_ports scan_en]

# scan_clk is deselected in functional mode. Holding it also cuts the
# redundant term of each root multiplexer, through which the timer would
# otherwise pass scan_clk into every domain.
set_case_analysis 0 [get_ports scan_clk]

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

# Budgets count from the mean clock arrival at the registers once the tree
# is built
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk: core-side interface
# ----------------------------------------------------------------------------

# Every core-side port is registered on both sides of the boundary. The
# partition keeps 200 ps of the 943 ps cycle between pin and register, so the
# top's register and wiring take 943 - 200 = 743 ps outside each port.
set core_inputs  [get_ports -filter "direction == input"  {cfg_* snd_* rcv_* core_rst_n}]
set core_outputs [get_ports -filter "direction == output" {snd_* rcv_* sts_*}]
set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max 743.0 $core_inputs
set_input_delay  {*}$core_outside -min   0.0 $core_inputs
set_output_delay {*}$core_outside -max 743.0 $core_outputs
set_output_delay {*}$core_outside -min   0.0 $core_outputs

# ----------------------------------------------------------------------------
# rx_clk_0, rx_clk_1: lane receive
# ----------------------------------------------------------------------------

# The top's lane buffer (the BUFx2 that drives every input here) and its
# wire to the partition pin take 40 ps of the 400 ps lane budget. The lane
# clock's own top buffer is not counted, because both levels count from
# the mean register arrival behind it.
set lane0_outside [at_mean_arrival rx_clk_0]
set_input_delay {*}$lane0_outside -max 440.0 [get_ports rx_data_0*]
set_input_delay {*}$lane0_outside -min   0.0 [get_ports rx_data_0*]

set lane1_outside [at_mean_arrival rx_clk_1]
set_input_delay {*}$lane1_outside -max 440.0 [get_ports rx_data_1*]
set_input_delay {*}$lane1_outside -min   0.0 [get_ports rx_data_1*]

# ----------------------------------------------------------------------------
# tx_clk: lane transmit
# ----------------------------------------------------------------------------

# The top's lane buffer and wire take 40 ps, as on the receive side
set transmit_outside [at_mean_arrival tx_clk]
set_output_delay {*}$transmit_outside -max 440.0 [get_ports {tx_data_0* tx_data_1*}]
set_output_delay {*}$transmit_outside -min   0.0 [get_ports {tx_data_0* tx_data_1*}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chain 0 is on core_clk, 1 and 2 on the lane clocks, 3 on tx_clk. The top
# runs each link from its scan port up the channel beside the partition,
# which took up to 87 ps (run t6), so both directions keep 100 ps of the
# top's 470 ps for that link.
set_input_delay  {*}$core_outside     -max 570.0 [get_ports {scan_in[0]}]
set_input_delay  {*}$core_outside     -min   0.0 [get_ports {scan_in[0]}]
set_input_delay  {*}$lane0_outside    -max 570.0 [get_ports {scan_in[1]}]
set_input_delay  {*}$lane0_outside    -min   0.0 [get_ports {scan_in[1]}]
set_input_delay  {*}$lane1_outside    -max 570.0 [get_ports {scan_in[2]}]
set_input_delay  {*}$lane1_outside    -min   0.0 [get_ports {scan_in[2]}]
set_input_delay  {*}$transmit_outside -max 570.0 [get_ports {scan_in[3]}]
set_input_delay  {*}$transmit_outside -min   0.0 [get_ports {scan_in[3]}]

set_output_delay {*}$core_outside     -max 570.0 [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside     -min   0.0 [get_ports {scan_out[0]}]
set_output_delay {*}$lane0_outside    -max 570.0 [get_ports {scan_out[1]}]
set_output_delay {*}$lane0_outside    -min   0.0 [get_ports {scan_out[1]}]
set_output_delay {*}$lane1_outside    -max 570.0 [get_ports {scan_out[2]}]
set_output_delay {*}$lane1_outside    -min   0.0 [get_ports {scan_out[2]}]
set_output_delay {*}$transmit_outside -max 570.0 [get_ports {scan_out[3]}]
set_output_delay {*}$transmit_outside -min   0.0 [get_ports {scan_out[3]}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Every lane and transmit clock is asynchronous to core_clk. No crossing is a
# false path: each is bounded to 560 ps without clock latency, and its hold
# check, which compares unrelated edges, is removed.

# The bits of each Gray pointer must also arrive within 120 ps of each other,
# launch clock arrival included. No SDC command bounds a spread, so it is
# measured on the layout at both corners by the Gray-bus spread report.

# Lane 0 Gray write pointer into its synchronizer
set_max_delay 560.0 -ignore_clock_latency -from [get_cells u_rx_lane_0.wr_gray*] -to [get_cells u_rx_align.u_sync_0.meta_q*]
set_false_path -hold                      -from [get_cells u_rx_lane_0.wr_gray*] -to [get_cells u_rx_align.u_sync_0.meta_q*]

# Lane 1 Gray write pointer into its synchronizer
set_max_delay 560.0 -ignore_clock_latency -from [get_cells u_rx_lane_1.wr_gray*] -to [get_cells u_rx_align.u_sync_1.meta_q*]
set_false_path -hold                      -from [get_cells u_rx_lane_1.wr_gray*] -to [get_cells u_rx_align.u_sync_1.meta_q*]

# Lane 0 buffer words, read only behind the synchronized write pointer
set_max_delay 560.0 -ignore_clock_latency -from [get_cells u_rx_lane_0.entry_q*] -to [get_clocks core_clk]
set_false_path -hold                      -from [get_cells u_rx_lane_0.entry_q*] -to [get_clocks core_clk]

# Lane 1 buffer words, read only behind the synchronized write pointer
set_max_delay 560.0 -ignore_clock_latency -from [get_cells u_rx_lane_1.entry_q*] -to [get_clocks core_clk]
set_false_path -hold                      -from [get_cells u_rx_lane_1.entry_q*] -to [get_clocks core_clk]

# Transmit FIFO Gray write pointer into its synchronizer
set_max_delay 560.0 -ignore_clock_latency -from [get_cells u_tx_fifo.wr_gray_q*] -to [get_cells u_tx_fifo.u_wr_gray_sync.meta_q*]
set_false_path -hold                      -from [get_cells u_tx_fifo.wr_gray_q*] -to [get_cells u_tx_fifo.u_wr_gray_sync.meta_q*]

# Transmit FIFO words, read only behind the synchronized write pointer
set_max_delay 560.0 -ignore_clock_latency -from [get_cells u_tx_fifo.entry_q*] -to [get_clocks tx_clk]
set_false_path -hold                      -from [get_cells u_tx_fifo.entry_q*] -to [get_clocks tx_clk]

# Transmit FIFO Gray read pointer into its synchronizer
set_max_delay 560.0 -ignore_clock_latency -from [get_cells u_tx_fifo.rd_gray_q*] -to [get_cells u_tx_fifo.u_rd_gray_sync.meta_q*]
set_false_path -hold                      -from [get_cells u_tx_fifo.rd_gray_q*] -to [get_cells u_tx_fifo.u_rd_gray_sync.meta_q*]

# Filler-word toggle into its synchronizer
set_max_delay 560.0 -ignore_clock_latency -from [get_cells u_link_ctrl.fill_toggle*] -to [get_cells u_tx_lane.u_fill_toggle_sync.meta_q*]
set_false_path -hold                      -from [get_cells u_link_ctrl.fill_toggle*] -to [get_cells u_tx_lane.u_fill_toggle_sync.meta_q*]

set filler_fields [get_cells {u_link_ctrl.fill_type* u_link_ctrl.fill_ack* u_link_ctrl.fill_credit* u_link_ctrl.fill_nack* u_link_ctrl.fill_renumber* u_link_ctrl.fill_check*}]

# Filler-word fields, held for eight core cycles after each toggle and taken
# only on a toggle change
set_max_delay 560.0 -ignore_clock_latency -from $filler_fields -to [get_clocks tx_clk]
set_false_path -hold                      -from $filler_fields -to [get_clocks tx_clk]

# Header toggle into its synchronizer
set_max_delay 560.0 -ignore_clock_latency -from [get_cells u_tx_lane.header_toggle*] -to [get_cells u_link_ctrl.u_header_toggle_sync.meta_q*]
set_false_path -hold                      -from [get_cells u_tx_lane.header_toggle*] -to [get_cells u_link_ctrl.u_header_toggle_sync.meta_q*]

# Sequence number of the last header sent, held for at least ten transmit
# cycles after each toggle and taken only on a toggle change
set_max_delay 560.0 -ignore_clock_latency -from [get_cells u_tx_lane.header_seq*] -to [get_clocks core_clk]
set_false_path -hold                      -from [get_cells u_tx_lane.header_seq*] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The lane and transmit resets are asynchronous and reach only the reset
# synchronizers of their own domain and of core_clk
set_max_delay 560.0 -ignore_clock_latency -from [get_ports {rx_rst_n_0 rx_rst_n_1 tx_rst_n}]
set_false_path -hold                      -from [get_ports {rx_rst_n_0 rx_rst_n_1 tx_rst_n}]

# The registered core reset crosses into the lane and transmit reset
# synchronizers through their asynchronous clear
set_max_delay 560.0 -ignore_clock_latency -from [get_cells core_rst_q*] -to [get_cells {u_lane_rst_sync_*.meta_q* u_tx_rst_sync.meta_q*}]
set_false_path -hold                      -from [get_cells core_rst_q*] -to [get_cells {u_lane_rst_sync_*.meta_q* u_tx_rst_sync.meta_q*}]
