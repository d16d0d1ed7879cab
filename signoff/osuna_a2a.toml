# ============================================================================
# osuna_a2a.toml : top-level sign-off configuration
# ============================================================================

include = "signoff/osuna_a2a.limits.toml"
design  = "designs/osuna_a2a.json"

[files]
synth = "build/osuna_a2a/synth/synth.v"
def   = "build/osuna_a2a/final.def"
gds   = "build/osuna_a2a/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/osuna_a2a.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/osuna_a2a.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and inserted logic
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "a2a_port"
lef  = "build/a2a_port/abstract/a2a_port.lef"
gds  = "build/a2a_port/final.gds"
lib  = { slow = "build/a2a_port/abstract/a2a_port_slow.lib", typical = "build/a2a_port/abstract/a2a_port_typical.lib", fast = "build/a2a_port/abstract/a2a_port_fast.lib" }

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched in the layout, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]"]
reason = "bits 59 to 42 of a command are unused, and the interface specification says that they are ignored"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The top's logic runs on core_clk alone. The crossings between the lane,
# transmit and core clocks lie inside the partitions and are signed off there.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_rst_sync.meta_q"]
reason = "raw core reset into its reset synchronizer"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rx_rst_n_*", "tx_rst_n_*"]
reason = "raw lane and transmit resets, wired to the reset synchronizers inside the partitions"

# ----------------------------------------------------------------------------
# Layout goals of release 1.1
# ----------------------------------------------------------------------------

# Placed cells without taps and fillers, cell area and workload power stay
# below release 1.0 (94,587 cells, 15,793 um2, 196.8 mW)
[[goal]]
figure = "placed_cells"
max = 70000

[[goal]]
figure = "cell_area_um2"
max = 15793

[[goal]]
figure = "power_mw"
max = 196.7
