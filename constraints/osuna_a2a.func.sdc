# ============================================================================
# osuna_a2a.func.sdc : top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Lane clocks at their fastest (1.0 GHz +300 ppm)
create_clock -name core_clk -period 943.0  [get_ports core_clk]
create_clock -name rx_clk_0 -period 999.7  [get_ports rx_clk_0]
create_clock -name rx_clk_1 -period 999.7  [get_ports rx_clk_1]
create_clock -name rx_clk_2 -period 999.7  [get_ports rx_clk_2]
create_clock -name rx_clk_3 -period 999.7  [get_ports rx_clk_3]
create_clock -name rx_clk_4 -period 999.7  [get_ports rx_clk_4]
create_clock -name rx_clk_5 -period 999.7  [get_ports rx_clk_5]
create_clock -name rx_clk_6 -period 999.7  [get_ports rx_clk_6]
create_clock -name rx_clk_7 -period 999.7  [get_ports rx_clk_7]
create_clock -name tx_clk_0 -period 1000.0 [get_ports tx_clk_0]
create_clock -name tx_clk_1 -period 1000.0 [get_ports tx_clk_1]
create_clock -name tx_clk_2 -period 1000.0 [get_ports tx_clk_2]
create_clock -name tx_clk_3 -period 1000.0 [get_ports tx_clk_3]

set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold   8.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: every root multiplexer passes its own clock and the reset
# synchronizers pass their resets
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

# The window banks have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# 73 ps at SS keeps clock pins under the 60 ps that sign-off reads at TT,
# since the tree's buffers (BUFx24 the least) are at least 1.22 times
# slower at SS
set_max_transition 73.0 -clock_path [all_clocks]

# Budgets count from the mean clock arrival at the registers once the tree
# is built. Each lookup times the whole design, so it is made once a clock.
source /opt/signoff/sdc.tcl

foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  dict set outside $clock [at_mean_arrival $clock]
}

# ----------------------------------------------------------------------------
# core_clk: command, router, matmul and status interfaces
# ----------------------------------------------------------------------------

set core_outside [dict get $outside core_clk]

set_input_delay  {*}$core_outside -max 510.0 [get_ports -filter "direction == input"  cmd_*]
set_input_delay  {*}$core_outside -min   0.0 [get_ports -filter "direction == input"  cmd_*]
set_output_delay {*}$core_outside -max 510.0 [get_ports -filter "direction == output" cmd_*]
set_output_delay {*}$core_outside -min   0.0 [get_ports -filter "direction == output" cmd_*]

set_input_delay  {*}$core_outside -max 470.0 [get_ports -filter "direction == input"  {rt_* mm_*}]
set_input_delay  {*}$core_outside -min   0.0 [get_ports -filter "direction == input"  {rt_* mm_*}]
set_output_delay {*}$core_outside -max 470.0 [get_ports -filter "direction == output" {rt_* mm_* sts_*}]
set_output_delay {*}$core_outside -min   0.0 [get_ports -filter "direction == output" {rt_* mm_* sts_*}]

# ----------------------------------------------------------------------------
# rx_clk_<l>: lane receive
# ----------------------------------------------------------------------------

foreach lane {0 1 2 3 4 5 6 7} {
  set lane_outside [dict get $outside rx_clk_$lane]
  set_input_delay {*}$lane_outside -max 400.0 [get_ports rx_data_${lane}*]
  set_input_delay {*}$lane_outside -min   0.0 [get_ports rx_data_${lane}*]
}

# ----------------------------------------------------------------------------
# tx_clk_<p>: lane transmit
# ----------------------------------------------------------------------------

foreach port {0 1 2 3} {
  set lanes [list tx_data_[expr {2 * $port}]* tx_data_[expr {2 * $port + 1}]*]
  set transmit_outside [dict get $outside tx_clk_$port]
  set_output_delay {*}$transmit_outside -max 400.0 [get_ports $lanes]
  set_output_delay {*}$transmit_outside -min   0.0 [get_ports $lanes]
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 3 are the top's own. Chain 4 + 4p + k is chain k of partition
# p, clocked by core_clk, lane 2p, lane 2p + 1 and the transmit clock for
# k = 0 to 3, so each chain's ports are timed against its own clock.
for {set chain 0} {$chain < 20} {incr chain} {
  set chain_clock core_clk
  if {$chain >= 4} {
    set port [expr {($chain - 4) / 4}]
    switch [expr {($chain - 4) % 4}] {
      1 { set chain_clock rx_clk_[expr {2 * $port}] }
      2 { set chain_clock rx_clk_[expr {2 * $port + 1}] }
      3 { set chain_clock tx_clk_$port }
    }
  }
  set chain_outside [dict get $outside $chain_clock]
  set_input_delay  {*}$chain_outside -max 470.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$chain_outside -min   0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_outside -max 470.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_outside -min   0.0 [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# core_rst_n is asynchronous and feeds only the core reset synchronizer. Its
# assertion and release are bounded like a crossing, and hold is meaningless.
set_max_delay 560.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold                      -from [get_ports core_rst_n]

# The lane and transmit resets are asynchronous and run straight to the
# reset synchronizers inside the partitions, so they are bounded up to the
# partition pins, where the partition's own bound takes over.
set_max_delay 560.0 -ignore_clock_latency -to [get_pins {u_port*/rx_rst_n_* u_port*/tx_rst_n}]
set_false_path -hold                      -to [get_pins {u_port*/rx_rst_n_* u_port*/tx_rst_n}]
